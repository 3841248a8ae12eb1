release-1.0: the release run of route-ch3-12 at commit 802cd7e
=============================================================

Release 1.0 is commit 802cd7e: the RTL with the history and storage gates,
the layout of route-ch3-12 and its views in ``views/``. The run below is
``make signoff`` on a clean clone of that commit::

   git clone <repository> rel && cd rel && git checkout 802cd7e
   ln -s <build cache of route-ch3-12> build
   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The clone's ``build`` was the build folder of route-ch3-12, so every flow
stage from synthesis to the final GDS was up to date by its key (the
content of its inputs, which match those of route-ch3-12's build) and was
not run again; the hand-off views, the sign-off command and every own check
ran in full. ``signoff run --release`` was not run, because items are open
(below and ``signoff/pending``).

A first release run, of commit 4884d36, was stopped after sign-off's
crossings check failed on two crossings that the RTL with the history and
storage gates added and the configuration did not list (the gate enables
shown as ``LINK_STATUS[6]`` and ``[7]``); commit 802cd7e lists them. An
earlier start of that run from a clone outside the project's workplace was
stopped too, because the sign-off command found no locked limits there to
compare (its lock check read not applicable); the run below compared them.

Sign-off command
----------------

::

   PASS  crossings    28 of 28 items passed, 1648 s
   PASS  slack        48 of 48 items passed, 1927 s
   PASS  clocks       16 of 16 items passed, 2199 s
   PASS  lvs          11 of 11 items passed, 2407 s
   PASS  drc          3 of 3 items passed, 3278 s
   PASS  gatesim      24 of 24 items passed, 3747 s
   PASS  ir           2 of 2 items passed, 3938 s
   SIGNOFF PASS tsavorite_rge: 30 passed; not applicable: frozen, levels, faults, record

Every check of the sign-off command passes, the locked limits compared
(lock, 2 of 2) and the committed views matched by the rebuilt ones
(rebuilt, 7 of 7). Its figures, written to ``runs/signoff.csv``: setup slack
+2.014 ns, hold slack +0.041 ns, 70,739 cells in the synthesized netlist,
768,999 um2 of standard cells, workload power 81.7 mW, and from its
reports the worst static IR drop 0.025% (0.445 mV) and the worst register
clock-pin slew 134 ps at tt. Power and IR drop are estimates, since the
SRAMs' power is only what their views state.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views (``make handoff``)
     - fails one comparison: ``scan_out[7]`` clock-to-output fall in
       shift at ss_100C_1v60, view 3.9037 ns against the flat design's
       3.9143 ns (10.7 ps, tolerance 10 ps); the abstract, the
       constraints of both modes at every corner, the func views (330
       arcs) and the other shift arcs (348 in all) pass
   * - clock tree report, ss_100C_1v60
     - fails: clk_core skew 1.022 ns (2.357 to 3.378 ns); from scan_clk the
       core tree reaches 3.521 ns; clk_pkt 0.585 ns and 2.960 ns from
       scan_clk, clk_ts 0.384, clk_ring 0.479 ns pass; tt and ff pass
   * - idle power (tt_025C_1v80, final netlist with extraction)
     - passes: 12.91% of full load with front-end traffic and 12.20%
       without (6.734 and 6.364 of 52.152 mW)
   * - reset report, ss and ff
     - passes: worst recovery +6.834 ns (clk_ts, ss), worst removal
       +0.103 ns (clk_ring, ff, the synchronizer's first flop from rst_n)
   * - utilization
     - 45.71%
   * - four-state, scan shift (eight chains, 12,607 flops)
     - pass
   * - saturation
     - passes
   * - ladder
     - passes
   * - stop and restart report (RTL and final netlist)
     - passes; on the final netlist (sha256 8e1dc8ad790414e4) clk_pkt,
       clk_ts and clk_ring each stopped 66 times during the workload (33
       pauses, 33 losses), 259 records matched, 89 after a clk_pkt loss,
       none lost or duplicated; on the RTL 255 matched, none lost or
       duplicated

``make signoff`` ends with an error, because the hand-off step and the
checks lane fail (the clock tree report); the power and restart lanes pass.
The release is therefore not signed off at the specification's targets:
the misses stand in ``signoff/pending`` (clock_skew, shift_insertion,
handoff_compare, release). ``doc/stop_restart.rst`` still gives the tables
of route-ch3-10's run; the figures above are this run's, and the tables
were not rewritten from it.

Times in this run: the sign-off command 3938 s, the restart lane 3975 s;
the whole make signoff took about 80 minutes.
