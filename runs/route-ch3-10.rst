route-ch3-10: the whole sign-off run of route-ch3-9's layout
============================================================

Run route-ch3-9 had passed every check of the sign-off command but a stale
pending row, and no whole run had been made after the row was removed. Since
then the tree script gained the "feed" option (commit 858092d), which
changes the tree stage's key, so the layout was built again from the tree
stage at commit 82b7889 with the build's default tree (twins out), on the
same thread counts as route-ch3-9 (8 threads to detailed routing, 6 for
the repair)::

   make route NUM_CORES=8
   make final NUM_CORES=6
   make views NUM_CORES=6
   make signoff NUM_CORES=6 SIGNOFF_ARGS=--record

It came out the same as route-ch3-9's third repair. The tree stage's
balance rounds, the repair after global routing and every detailed routing
iteration printed the same figures (0 violations, 3,845,773 um before the
repair), the repair stage printed the same lines::

   [INFO FLW-0980] Put 7 clock buffers in front of the flops of clock nets over 0.22 ns.
   [INFO FLW-0976] After hold repair: 0 slew and 0 capacitance violations, worst setup slack 2.218 ns, hold 0.080 ns.
   [INFO FLW-0972] Routing 174 changed nets again.
   eco: done in 1462 s

and the final database has the same checksum as route-ch3-9's (sha256
376431b6483f5243, as read by the stop and restart report). ``make views``
rebuilt the committed LEF and Liberty views unchanged (HANDOFF PASS), and
``runs/signoff.csv`` was written again with the same figures.

Stage times: tree 211 s, global route 1607 s, detailed route 4991 s,
repair 1462 s, final 298 s, hand-off views 620 s, sign-off 3166 s.

Sign-off
--------

::

   PASS  slack        48 of 48 items passed, 1492 s
   PASS  clocks       16 of 16 items passed, 1827 s
   PASS  drc          3 of 3 items passed, 3166 s
   SIGNOFF PASS tsavorite_rge: 30 passed; not applicable: frozen, levels, faults, record

Every check of the sign-off command passes. ``make signoff`` still fails,
because two lanes of the project's own checks fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, worst (func, ss_100C_1v60, extracted)
     - +2.163 ns (estimate where an SRAM pin is on the path)
   * - hold, worst (ff_n40C_1v95)
     - +0.066 ns
   * - clock tree report, ss_100C_1v60
     - fails: clk_core skew 0.944 ns; from scan_clk the core tree reaches
       3.506 ns (skew 0.944 ns); every other domain and corner passes
   * - idle power (tt_025C_1v80)
     - fails: 25.83% with front-end traffic, 24.85% without (13.164 and
       12.668 of 50.971 mW)
   * - reset report (ss and ff)
     - pass
   * - utilization
     - 45.69%
   * - four-state, scan shift (eight chains), saturation, ladder
     - pass
   * - stop and restart report (RTL and final netlist)
     - pass; on the final netlist 259 records matched, 89 after a clk_pkt
       loss, none lost or duplicated

The layout is signed off by the sign-off command, but the block misses
three of the specification's targets that the project's own checks judge
(skew, insertion from scan_clk, idle power), so it is not signed off at the
specification's targets, and release 1.0 is not made.
