release-1.1: the release run of route-ch3-12 with retimed views, at commit 797de11
=================================================================================

Release 1.1 is commit 797de11: release 1.0's RTL and routed layout
(route-ch3-12), with Liberty views whose clock-to-output tables carry the
delay of each output's own wire (run views-ch3-12) and the hand-off
comparison at a second output load. The run below is ``make signoff`` on
a clean clone of that commit::

   git clone <repository> rel && cd rel && git checkout 797de11
   ln -s <build cache of route-ch3-12> build
   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

As for release 1.0, the clone's ``build`` was route-ch3-12's build folder,
so every flow stage from synthesis to the final GDS was up to date by its
key and was not run again; the hand-off views, the sign-off command and
every own check ran in full. ``signoff run --release`` was not run, because
items are open (below and ``signoff/pending``). The whole make signoff took
92 minutes; the hand-off step took 1143 s at its default of two
sessions at a time.

Sign-off command
----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  crossings    28 of 28 items passed, 200 s
   PASS  slack        48 of 48 items passed, 2093 s
   PASS  clocks       16 of 16 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 3465 s
   PASS  ir           2 of 2 items passed, 3874 s
   PASS  gatesim      24 of 24 items passed, 3952 s
   SIGNOFF PASS tsavorite_rge: 30 passed; not applicable: frozen, levels, faults, record

The committed views (the LEF and the six retimed Liberty views) matched
the rebuilt ones (rebuilt, 7 of 7). The figures written to
``runs/signoff.csv`` are the same as release 1.0's, digit for digit: setup
slack +2.014 ns, hold slack +0.041 ns, 70,739 cells in the synthesized
netlist, workload power 81.7 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views (``make handoff``)
     - passes: the abstract, the constraints of both modes at every corner,
       and the views against the flat design at 0.01 and 0.03 pF on every
       output (330 arcs in func, 348 in shift, each load)
   * - clock tree report, ss_100C_1v60
     - fails, as in release 1.0: clk_core skew 1.022 ns (2.357 to 3.378
       ns); from scan_clk the core tree reaches 3.521 ns; clk_pkt 0.585
       ns and 2.960 ns from scan_clk, clk_ts 0.384, clk_ring 0.479 ns pass
   * - idle power (tt_025C_1v80, final netlist with extraction)
     - passes: 12.91% of full load with front-end traffic and 12.20%
       without (6.734 and 6.364 of 52.152 mW)
   * - reset report, ss and ff
     - passes: worst recovery +6.834 ns (clk_ts, ss), worst removal
       +0.103 ns (clk_ring, ff)
   * - utilization
     - 45.71%
   * - four-state, scan shift (eight chains, 1575 and 1576 flops)
     - pass
   * - saturation
     - passes
   * - ladder
     - passes
   * - stop and restart report (RTL and final netlist)
     - passes: 259 records matched on the final netlist, 89 after a
       clk_pkt loss, none lost or duplicated; 255 on the RTL

``make signoff`` ends with an error, because the checks lane fails on the
clock tree report; the hand-off step, the power lane and the restart lane
pass. The release is not signed off at the specification's targets: the
misses stand in ``signoff/pending`` (clock_skew, shift_insertion, release).
