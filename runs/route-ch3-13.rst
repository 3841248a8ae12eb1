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
   * - reset report, ss_100C_1v60 and ff_n40C_1v95
     - passes (0 failures at each corner); worst recovery +5.474 ns
       (clk_pkt, ss), worst removal +0.102 ns (clk_pkt, ff)
   * - ladder
     - pass (212.5 s)
   * - idle power
     - passes: 14.82% of full load at ss_100C_1v60 with front-end traffic
       (6.328 of 42.691 mW) and 14.17% without; 13.80% and 13.12% at
       tt_025C_1v80 (7.379 of 53.490 mW)
   * - stop and restart report
     - passes: RTL 263 records matched, 90 after a clk_pkt loss; final
       netlist 261 and 88; none lost or duplicated

The reset report ran in the lanes of the sign-off run and was read only
afterwards; the ladder in those lanes had not finished when the lanes were
stopped. The idle power check and the stop and restart
report could not run in those lanes: their Verilator builds of the
top-level bench passed the 3,600 s limit. The cause was one C++ file, the
bench's test-selection process as a single coroutine of about 233,000
lines, which g++ had not finished at -Os after 25 minutes on an idle
machine. From commit 690b91d that file is compiled at -O0
(``scripts/bench_cxx.sh``), and both ran again by hand on this run's
final database with the lanes' own commands (``python3
scripts/idle_power.py --model-test``, ``python3 scripts/idle_power.py``,
``make stop-restart-report``), as did ``make ladder``, ``make
layout-images`` and ``make clock-tree-image``. The netlist bench then
built in 481 s and the idle power check took 1,040 s; the stop and
restart report took 740 s. The stop and restart tables of
``doc/stop_restart.rst`` were written from that report's logs.

The idle margin at ss_100C_1v60 is 0.18 points. At tt_025C_1v80 the idle
ratio is 13.80%, against 12.91% on route-ch3-12 with full load 53.49 mW
against 52.15 mW; the cause of that change was not analysed.

Not done here: a release run from a clean clone, and a tag.
