route-ch3-9: the clock-pin slew fixed at the tree stage and in the repair
==========================================================================

route-ch3-8 failed sign-off's ``clocks`` check on clock-pin slew at
tt_025C_1v80 alone (185 ps against 150 ps, 213 of 12,606 register clock
pins). Every one of the 213 pins hung under one of 23 leaf buffers of about
12 flops that the tree stage's balance had cut to clkbuf_2 or clkbuf_4.
The balance allowed 0.25 ns at ss_100C_1v60 on placement estimates, and on
the routed wires the tt slew at those flops came to 0.60 to 0.76 times that
estimate. ``CLOCK_BALANCE_LEAF_SLEW`` is now 0.17 ns (about 130 ps routed at
tt by the worst ratio). Everything else is as in route-ch3-8, rebuilt with
``make final`` (8 threads) from the placement::

   cts: done in 223 s
   [INFO GRT-0102] Start extra iteration 16/30
   Total          2245701        540506           24.07%             0 /  0 /  0
   grt: done in 1532 s
   [INFO DRT-0199]   Number of violations = 0.
   route: done in 6129 s

Detailed routing ended with no violation. Its antenna loop left one net
(13, 5, 4, 2, then 1), which the repair buffered beside its SRAM input.
The first repair (960 s, 91 nets rerouted, setup +2.218 ns, hold +0.080 ns)
left no leaf buffer over the limit, but four dispatcher flops of channel 0
read 256 ps at tt. The router had taken their gate clone's net
(``gate_089253_clone_7_net``) over 437 um, where route-ch3-8 had used
149 um, and a sdlclkp_4 has no stronger size.

The repair stage now puts a clkbuf_8 at the flops of any clock net whose
extracted wire holds a register clock pin over 0.22 ns at ss_100C_1v60
(about 146 ps at tt). Only the gate's output net changes, so the long
branch wires into the gates keep their routes. The second repair::

   [INFO FLW-0970] Routed layout: 81 slew and 2 capacitance violations, worst setup slack 2.218 ns, hold 0.052 ns.
   [INFO FLW-0980] Put 7 clock buffers in front of the flops of clock nets over 0.22 ns.
   [INFO FLW-0976] After hold repair: 0 slew and 0 capacitance violations, worst setup slack 2.218 ns, hold 0.080 ns.
   [INFO FLW-0972] Routing 134 changed nets again.
   [INFO ANT-0002] Found 0 net violations.
   eco: done in 1047 s

The worst register clock pin then read 135 ps at tt on the final
extraction.

Clock trees
-----------

The clock tree report of ``make signoff`` on the final layout
(ss_100C_1v60, extracted) and, for the core, on the route stage's
extraction before the repair:

.. list-table::
   :header-rows: 1

   * - Domain
     - func min to max (skew), ns
     - from scan_clk in shift, max
   * - clk_core, route stage (before the clock buffers)
     - skew 0.825
     - 3.388
   * - clk_core, final
     - 2.417 to 3.372 (0.955)
     - 3.509
   * - clk_pkt
     - 2.080 to 2.544 (0.464)
     - 2.872
   * - clk_ts
     - 1.596 to 1.911 (0.315)
     - 2.421
   * - clk_ring
     - 1.694 to 2.230 (0.537)
     - 2.331

Of the seven buffered nets, one held eight flops of channel 1's dispatcher
queue at 0.237 ns at ss (146 ps at tt, within the limit), and they were
already among the late core sinks. The buffer took them from 3.153 to
3.372 ns (func, ss_100C_1v60), past the four flops of the detoured net
(3.251 ns before their buffer and 3.288 ns after), so the core tree's skew
went from 0.825 to 0.955 ns and its insertion from scan_clk from 3.388 to
3.509 ns. The bound is tighter than the limit needs
on nets that already lie close to the latest sink. A bound that reads the
tt slew itself, or a buffer only where the tt slew is over the limit, would
have left that net alone. It was not run again.

Sign-off of the second repair
-----------------------------

``make views`` and ``make signoff SIGNOFF_ARGS=--record`` ran on it at
commit 6be5aa8 (the lanes of own checks were stopped once the sign-off
command had ended, so this run has no stop and restart report)::

   FAIL  electrical   17 of 19 items passed, 1634 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst ANTENNA_606/DIODE 1.124 ns (at most 1), u_record_build.ts_req_time24[3]$_DFFE_PP_/D 1.124 ns (at most 1)
   FAIL  slack        47 of 48 items passed, 1640 s
           fail output_hold/shift/ff_n40C_1v95: -0.002841 ns (at least 0), u_ring_node.ring_out_data[12]$_DFF_PN0_/Q to ring_out_data[12]; 3 of 61 endpoints miss, by 0.006204 ns in all
   FAIL  clocks       16 of 17 items passed, 1925 s
           fail pending/*: nothing fails under the pending row tsavorite_rge:clocks: remove the row
   SIGNOFF FAIL tsavorite_rge (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, levels, faults, record

The clock-pin slew now passes, and the ``clocks`` check fails only on its
stale pending row. Two new misses came up, both in the repair stage:

* The net from ``place7189`` (a buf_12 after the repair) to one record
  builder flop runs 1,930 um, where its pins lie about 450 um apart. The
  repair's own extraction read 0.885 ns at its end, within the limit of
  1.0 ns, and sign-off's extraction read 1.124 ns, 1.27 times as much.
  The repair held slews to the limit itself, with no margin for that.
* The shift mode times every data port against the mean scan_clk arrival
  over all four trees (0.962 ns at ff), while the ring flops see scan_clk
  at 0.649 ns. The implementation constraints give scan_clk budgets to the
  scan ports alone, so no stage repaired these paths, and route-ch3-8 had
  passed them by 25 ps.

Idle power on this layout read 25.84% with front-end traffic and 24.87%
without (13.175 and 12.679 of 50.982 mW).

The third repair
----------------

The repair stage now sizes to 0.78 ns on its own extraction, and adds the
shift mode's port budgets (every data port against the mean scan_clk
arrival, taken with the sign-off command's SDC procedure) before its hold
repair. Run again from the route stage's database (6 threads, commit
3fb36cf)::

   [INFO FLW-0973] Slew round 1: 24 drivers of violating nets, 24 resized; 37 violations left.
   [INFO FLW-0979] Put 4 buffers halfway along nets that stayed over the slew limit.
   [INFO FLW-0980] Put 7 clock buffers in front of the flops of clock nets over 0.22 ns.
   [INFO FLW-0981] Shift mode port budgets added: 0 slew and 0 capacitance violations, worst setup slack 2.218 ns, hold -0.022 ns.
   [INFO FLW-0976] After hold repair: 0 slew and 0 capacitance violations, worst setup slack 2.218 ns, hold 0.080 ns.
   [INFO FLW-0972] Routing 174 changed nets again.
   [INFO ANT-0002] Found 0 net violations.
   eco: done in 1486 s

The worst register clock pin reads 135 ps at tt on the final extraction,
and from scan_clk the core tree reaches 3.506 ns (skew 0.944 ns).

Sign-off of the third repair
----------------------------

``make views`` (HANDOFF PASS; views within 26 ps on inputs and 2.5 ps on
outputs of the flat design) and ``make signoff SIGNOFF_ARGS=--record`` at
commit 29320d3::

   PASS  electrical   19 of 19 items passed, 1518 s
   PASS  slack        48 of 48 items passed, 1524 s
   FAIL  clocks       16 of 17 items passed, 1953 s
           fail pending/*: nothing fails under the pending row tsavorite_rge:clocks: remove the row
   SIGNOFF FAIL tsavorite_rge (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record

Every check passes but the stale pending row of the clock-pin slew, which
the run read at its start. The row was removed at commit e117eba while the
run went on, and ``signoff run signoff/tsavorite_rge.toml --only clocks``
at that commit then passed the check::

   PASS  clocks       16 of 16 items passed, 476 s

A whole run without the row has not been made, so the layout is not signed
off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, worst (func, ss_100C_1v60)
     - +2.163 ns
   * - hold, worst (shift and func, ff_n40C_1v95)
     - +0.066 and +0.071 ns; output hold in shift +0.119 ns
   * - recovery and removal, worst removal (ff_n40C_1v95)
     - +0.176 ns (clk_pkt), every domain passes at ss and ff
   * - clock-pin slew at tt_025C_1v80
     - 135 ps worst (own reading of the final extraction); sign-off passes
   * - clock tree report, ss_100C_1v60
     - clk_core skew 0.944 ns and 3.506 ns from scan_clk: fails; every
       other domain passes
   * - idle power (tt_025C_1v80)
     - 25.83% with front-end traffic, 24.85% without: fails
   * - utilization
     - 45.69%
   * - scan shift, four-state, reset report
     - pass

The stop and restart report passed on the RTL and on this layout's final
netlist (``STOP RESTART REPORT PASS``; on the netlist 259 records matched,
89 after a clk_pkt loss, none lost or duplicated), and the saturation and
ladder runs passed. doc/stop_restart.rst has not been updated from this
run and still gives route-ch3-8's netlist. Not run: a CI trial on a clean
clone of the final commit (the last trial, on commit 2db74be, passed; the
files that CI uses have not changed since, except the idle power check's
estimate mode, which CI does not run).
