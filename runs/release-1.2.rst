release-1.2: the release run of the transmit-epoch ECO, at commit 31ee2d7
=========================================================================

Release 1.2 is release 1.1's layout (route-ch3-12) with the transmit-epoch
ECO (run eco-ch3-12, trial 6: two cells added, the clock trunks' wires
kept). The run below is ``make signoff`` on a clean clone of commit
31ee2d7, beside the clone of the locked limits, with a build folder that
started empty, at the Makefile's default of 8 threads::

   git clone <repository> rel && cd rel && git checkout 31ee2d7
   ln -s <an empty folder> build
   make signoff SIGNOFF_ARGS=--record

It started at 02:35:38 UTC and ended at 07:11:20 UTC: 16,542 s (4 h 36
min), with a peak resident set of 15.5 GB. An earlier
start of the same command on commit 35a64fa, whose ECO laid the clock
trunks again, was stopped in its detailed routing after 44 minutes, once
trial 6 had met the ECO's slack goals in its sign-off trial; none of its
results is used.

Flow from an empty build folder
-------------------------------

::

   synth: done in 73 s
   floorplan: done in 31 s
   place: done in 376 s
   cts: done in 188 s
   grt: done in 2171 s
   route: done in 5629 s
   eco: done in 1422 s
   final: done in 230 s
   eco-start: .../base/6_final.odb is release 1.1's final database (sha256 8e1dc8ad790414e4...)
   eco-layout: done in 385 s
   eco-final: done in 225 s
   eco-synth: done in 67 s

The flow took 10,120 s (2 h 49 min). Its final database is release 1.1's
bit for bit, from an empty build folder in one run: ``6_final.odb`` sha256
8e1dc8ad790414e4 (runs release-1.0 and rebuild-ch3-12). The ECO's
databases are trial 6's, bit for bit:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - ``base/6_final.odb`` (release 1.1)
     - 8e1dc8ad790414e4
   * - ``eco/5_route.odb``
     - 8b40a008cb607f49
   * - ``eco/6_final.odb`` (release 1.2)
     - f49c594a68c2c4bc
   * - ``eco/6_final.def``
     - d2b279f3566bf9b2
   * - ``eco/6_final.v``
     - 193d95e0db7d7fff
   * - ``eco/1_2_yosys.v`` (the patched RTL's synthesis)
     - 0f0e997b0382a69a

The ECO script kept the 15 clock trunks' wires (FLW-1028), placed its two
cells in the places of five filler cells and routed six nets.

Sign-off command, release 1.1's layout
--------------------------------------

::

   PASS  lock, rebuilt (7 of 7), design, size, structure, bench, coverage,
         crossings, antenna, grid, placement, parasitics, electrical,
         slack (48 of 48), corners, equiv, macros, clocks, constrained,
         exceptions, sdc, routing, gatesim (24 of 24), power, mutants, rtl,
         lvs, ir, drc, goals
   SIGNOFF PASS tsavorite_rge: 30 passed; not applicable: frozen, levels, faults, record

The 14 figures that ``--record`` wrote to ``runs/signoff.csv`` are release
1.1's, digit for digit (the file did not change). The hand-off views of
release 1.1 passed every comparison in 999 s and matched the committed
views in ``views/`` (rebuilt, 7 of 7).

Sign-off command, the ECO's layout
----------------------------------

::

   PASS  lock, rebuilt (7 of 7), design, size, structure, bench (19 of 19),
         antenna, crossings, grid, placement, coverage, frozen (5 of 5),
         parasitics, electrical, corners, slack (48 of 48), macros, equiv,
         clocks, constrained, exceptions, sdc, power, mutants, routing,
         gatesim (24 of 24), ir, rtl, lvs, drc, goals (16 of 16)
   SIGNOFF PASS tsavorite_rge-eco: 31 passed; not applicable: levels, faults, record

The ECO's configuration (``signoff/tsavorite_rge_eco.toml``) is signed off.
Its goals, written before the run, all passed: 2 cells added, none
removed, resized or moved, 12 nets rerouted (at most 21), and setup and
hold at ss_100C_1v60 and ff_n40C_1v95 in both modes equal to release 1.1's
(setup +2.013829 and +4.800850 ns in func, +20.276730 and +22.064656 ns in
shift; hold +0.189302 and +0.040653 ns in func, +0.249889 and +0.040654 ns
in shift). The frozen check kept ports, pins, pin order, outline and
placement against release 1.1's final database. Equivalence passed against
the patched RTL's synthesis; sign-off's RTL comparison rests one of 38,322
points (``u_dispatch.issue_time[10]``) on 20,000 random cycles, as it notes.
The views of the ECO's layout that the run wrote (HANDOFF PASS) matched
``views/release-1.2`` (rebuilt, 7 of 7).

``--record`` wrote the ECO's 14 figures to ``runs/signoff.csv`` under
``tsavorite_rge-eco``: 70,723 cells in the patched RTL's synthesis, cell
area 769,040 um2 (release 1.1: 768,999), 59,531 timed endpoints (59,525),
wire length 3.86613e+06 um (3.86598e+06), workload power 81.7469 mW
(81.7437), and the rest as release 1.1's.

Own checks
----------

Both layouts' own checks ran in the lanes of ``make signoff``. Release
1.1's gave release 1.1's figures (run record release-1.1). The ECO's:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (the ECO)
     - Release 1.1 (this run)
   * - hand-off views (``scripts/handoff.py``)
     - pass; equal to the views committed in ``views/release-1.2``
       (sign-off's rebuilt, 7 of 7)
     - pass; equal to ``views/`` (7 of 7)
   * - four-state (patched RTL)
     - passes
     - passes
   * - scan shift
     - passes; chain 7 has 1,577 flops (the new flip-flop), the others
       1,575 and 1,576
     - passes; eight chains of 1,575 and 1,576 flops
   * - clock tree report, ss_100C_1v60
     - clk_ts 364 sinks, 1.635 to 2.012 ns, skew 0.376 ns; from scan_clk
       2.120 to 2.497 ns: within 0.6 and 3.0 ns. clk_core, clk_pkt and
       clk_ring as release 1.1, with its two misses (clk_core skew 1.022
       ns, core tree from scan_clk 3.521 ns)
     - clk_ts 363 sinks, skew 0.384 ns, 2.496 ns from scan_clk; the same
       two misses
   * - reset report, ss and ff
     - passes; every domain's worst recovery and removal as release 1.1's
       (worst recovery +6.834 ns, clk_ts at ss); clk_ts has 23 reset pins.
       Recovery from the ts reset's release to ``epoch_q``, whose reset net
       gained the new flop, is +21.997 ns at ss and +23.366 at ff
     - 22 clk_ts reset pins; ``epoch_q`` +22.063 and +23.394 ns
   * - utilization
     - 45.71%
     - 45.71%
   * - idle power (tt_025C_1v80, final netlist with extraction)
     - passes: 12.92% of full load with front-end traffic and 12.21%
       without (6.737 and 6.367 mW)
     - 12.91% and 12.20%
   * - stop and restart report
     - passes: on the ECO's netlist 259 records matched, 89 after a
       clk_pkt loss; on the patched RTL 255 and 84; none lost or
       duplicated
     - 259 and 89 on the final netlist; 255 on the RTL
   * - saturation, ladder (release 1.1's sources, in the checks lane)
     - not in the lanes of the patched sources (see below)
     - pass

``make signoff`` ends with an error, as release 1.1's did, because the
checks lanes of both layouts fail on the clock tree report's two core
misses. Every other step passed: both hand-off steps, the ECO stage, both
sign-off runs, and the power and restart lanes of both layouts.

What this run does not show
---------------------------

* ``signoff run --release`` was not run: the clock tree rows of
  ``signoff/pending`` (clock_skew, shift_insertion) stand for both
  releases, so release 1.2, like release 1.1, is not signed off at the
  specification's targets.
* The bench builds with four and five channels, the ladder and the
  saturation run are not part of ``make signoff`` on the patched sources;
  they were run by hand beside this run and passed (run eco-ch3-12).
