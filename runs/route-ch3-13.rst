route-ch3-13: release 1.3's RTL on the larger core, and its sign-off run
========================================================================

The RTL of commit 8a8e023 (transmit-epoch change, drain on disable, core
reset stop) on the core of grt-ch3-13 at placement density 0.45, built in
one build folder from empty with ``make final`` (12 threads, global routing
at 4), then ``make views HANDOFF_JOBS=6`` and ``signoff run
signoff/tsavorite_rge.toml --record``, beside the own-check lanes of
``make signoff`` started by hand with the same commands.

Stage times: synthesis 123 s, floorplan 60 s, place 674 s, tree 387 s,
global route 3126 s (0 overflow, 15 extra iterations), detailed route 3530
s to 0 violations, then its antenna round, repair stage 1906 s, final 304 s.

Sign-off command::

   PASS  rebuilt 7 of 7, bench 19 of 19, crossings 29 of 29, slack 48 of 48,
         corners, equiv, gatesim 24 of 24, lvs, drc, goals 3 of 3, and the rest
   SIGNOFF PASS tsavorite_rge: 30 passed; not applicable: frozen, levels, faults, record

The goals include the specification's utilization on the routed layout.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization (routed)
     - 44.76%, passes (45% limit)
   * - clock tree report, ss_100C_1v60
     - fails: clk_core skew 0.709 ns (0.6), core tree from scan_clk 3.253 ns
       (3.0); release 1.1 read 1.022 and 3.521 ns
   * - scan shift, four-state
     - pass (chains of 1,582 and 1,583 flops)
   * - saturation
     - pass
   * - idle power
     - could not run: its netlist bench build passed its 3,600 s limit on
       the loaded machine, so no figure at ss_100C_1v60 or tt_025C_1v80
   * - stop and restart report
     - could not run: a bench build passed its 3,600 s limit
   * - reset report, ladder
     - not read before the records were written

Not done: the idle power ratio at ss_100C_1v60 (the new judgement), the
stop and restart report on this layout, a release run from a clean clone,
and a tag. Release 1.3 is therefore not released.
