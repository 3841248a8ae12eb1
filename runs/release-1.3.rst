release-1.3: the release run of route-ch3-13's design, at commit 3fd9ebc
=========================================================================

Release 1.3 is the RTL of route-ch3-13 (transmit-epoch change, drain on
disable, core reset stop) on the core of grt-ch3-13. The run below is
``make signoff`` on a clean clone of commit 3fd9ebc, beside a copy of the
locked limits, with a build folder that started empty, at the Makefile's
default of 12 threads (global routing at 4)::

   git clone <repository> rel && cd rel && git checkout 3fd9ebc
   ln -s <an empty folder> build
   /usr/bin/time -v make signoff SIGNOFF_ARGS=--record

It started at 17:19:27 UTC and ended at 20:32:35 UTC: 11,588 s (3 h 13
min), with a peak resident set of 12.0 GB and 667% of a core on average.
Other work on the machine (bench builds and a trial of the landing checks)
used up to four more cores meanwhile.

Flow from an empty build folder
-------------------------------

::

   synth: done in 80 s
   floorplan: done in 41 s
   place: done in 378 s
   cts: done in 288 s
   grt: done in 2127 s
   route: done in 3862 s
   eco: done in 982 s
   final: done in 207 s

The flow took 7,965 s (2 h 13 min). Its databases are route-ch3-13's, bit
for bit:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - ``1_2_yosys.v``
     - 892f8df9f22ee52c
   * - ``3_place.odb``
     - 35f3713475c7a7a6
   * - ``4_cts.odb``
     - dc389966204dbfcb
   * - ``5_route.odb``
     - 2478357a8d7175ac
   * - ``6_final.odb``
     - 0d1a3e5036e452e3

Sign-off command
----------------

::

   PASS  lock, rebuilt (7 of 7), design, size, structure, bench (19 of 19),
         crossings (29 of 29), placement, antenna, grid, coverage,
         parasitics, electrical, slack (48 of 48), corners, equiv,
         exceptions, constrained, clocks, sdc, power, routing, macros, ir,
         mutants, gatesim (24 of 24), rtl, lvs, drc, goals (3 of 3)
   SIGNOFF PASS tsavorite_rge: 30 passed; not applicable: frozen, levels, faults, record

The 14 figures that ``--record`` wrote to ``runs/signoff.csv`` are
route-ch3-13's, digit for digit (the file did not change). The hand-off
views passed every comparison in 1,143 s (``HANDOFF PASS``) and matched
the committed views in ``views/`` (rebuilt, 7 of 7). Coverage read 98.52%
of lines and 98.49% of branches, and the mutation check caught 29 of 30
mutants and 17 of 20 control mutants.

Own checks
----------

All ran in the lanes of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - idle power (power lane)
     - passes: 14.82% of full load at ss_100C_1v60 with front-end traffic
       (6.328 of 42.691 mW) and 14.17% without; 13.80% and 13.12% at
       tt_025C_1v80 (7.379 of 53.490 mW); its model test passes
   * - stop and restart report (restart lane)
     - passes: on the RTL 263 records matched, 90 after a clk_pkt loss; on
       the final netlist 261 and 88; none lost or duplicated
   * - four-state, scan shift
     - pass (chains of 1,582 flops and one of 1,583; 12,657 scan flops)
   * - clock tree report, ss_100C_1v60
     - fails: clk_core skew 0.709 ns (0.6), core tree from scan_clk 3.253
       ns (3.0); clk_pkt 0.583, clk_ts 0.279 and clk_ring 0.422 ns of skew
   * - reset report, ss_100C_1v60 and ff_n40C_1v95
     - passes (0 failures at each corner); worst recovery +5.474 ns
       (clk_pkt, ss), worst removal +0.102 ns (clk_pkt, ff)
   * - utilization (routed)
     - 44.76%, passes (45% limit)
   * - saturation, ladder
     - pass (115.6 s and 162.8 s)

``make signoff`` ends with an error, as the release runs of releases 1.1
and 1.2 did, because its checks lane fails on the clock tree report's two
core misses. Every other step passed. Each figure above equals
route-ch3-13's (run record route-ch3-13).

What this run does not show
---------------------------

* ``signoff run --release`` was not run: the clock tree rows of
  ``signoff/pending`` (clock_skew, shift_insertion) stand, so release 1.3
  is not signed off at the specification's targets.
* The run is of commit 3fd9ebc. The commits after it change documents,
  the testbench (the drains at the bound at the end of
  ``disable_midtraffic``), the case files and the Makefile's bench targets,
  none of which is an input of the flow's stages. The sign-off checks that
  read the bench (bench, coverage, mutants, gatesim) ran on 3fd9ebc's
  bench; on the later bench only CI's function checks (bench, coverage,
  mutants) and ``make bench-channels`` have run.
* The bench builds with four and five channels are not part of ``make
  signoff``; they were run on the later bench (12 of 12 at each).
