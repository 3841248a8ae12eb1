eco-ch3-12: the transmit-epoch ECO on route-ch3-12's final database
=====================================================================

The change of release 1.2 (interface document, section Receive time and
pairing) takes each pulse of ``ts_tx_epoch`` as one transmit epoch. In the
netlist it is one scan flip-flop that holds ``epoch_q`` for one more
clk_ts edge (``u_epoch_time.epoch_last``, on the ts domain's reset) and one
gate, ``epoch_q`` and not ``epoch_last``, which now enables the history
clock gates in place of ``epoch_q``. ``eco/transmit_epoch.tcl`` makes that
change on route-ch3-12's final database (release 1.1, sha256
8e1dc8ad790414e4), and ``make eco-final`` fills, extracts and writes the GDS
as the flow's final stage does.

These trials ran on a copy of route-ch3-12's build folder (its
``6_final.odb``, the database of releases 1.0 and 1.1), each in a flow
variant of its own, with sign-off's frozen, routing, antenna, slack and
clocks checks on the result (``signoff run signoff/tsavorite_rge_eco.toml
--only ...``). They decided how the script routes.

What the script does
--------------------

* It takes off the metal fill, which the final stage draws again.
* It frees a place for each new cell in filler cells near ``epoch_q``,
  taking a run of abutting fillers whose widths add up to the cell's
  exactly, so that no new filler is needed. The flip-flop
  (``sdfrtp_1``, 25 sites) took four fillers 12 um from ``epoch_q``, the
  gate (``and2b_4``, 8 sites) one ``fill_8`` 5 um below it. No start cell
  moves; the script stops if one does.
* It moves the nine functional loads of ``epoch_q`` (seven history clock
  gate clones, the buffer in front of the others and an antenna diode)
  onto the gate's output, and connects the flip-flop to ``epoch_q``'s
  clock leaf, reset and scan enable nets.
* It stitches the flip-flop into ``epoch_q``'s scan chain right after
  ``epoch_q``, so that chain grows by one.
* It routes the six nets whose pins changed: ``epoch_q``, the two new
  nets, and the clock leaf, reset and scan enable nets that gained a pin.

::

   [INFO FLW-1005] Placed u_epoch_time.epoch_last$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_1) at (1385.98, 1528.64) um in place of 4 filler cells.
   [INFO FLW-1005] Placed u_epoch_time.epoch_edge_gate (sky130_fd_sc_hd__and2b_4) at (1397.94, 1512.32) um in place of 1 filler cells.
   [INFO FLW-1006] Moved 9 loads of u_epoch_time.epoch_q onto u_epoch_time.epoch_start.
   [INFO FLW-1008] Stitched the register in after epoch_q, before u_epoch_time.history_valid\[2\]$_DFFE_PN0P_.
   [INFO FLW-1011] Routing 6 changed nets again: net9946, u_epoch_time.epoch_q, net10792, clk_clk_root_ts_l0_3_net, u_epoch_time.epoch_start, u_epoch_time.epoch_last.

Routing
-------

The first trial routed as the flow's repair stage does (``flow/eco_common.tcl``):
every clock trunk with the double-width rule is taken off and laid again
from its guides, because the router, run again on a routed layout, cuts
such nets off a pin (runs/eco-ch3-4). Every check passed, but the trunks'
new wires differ from release 1.1's by a few tenths of a femtofarad
(``clk_trunk_core_2`` 194.025 fF against 194.171, ``clk_trunk_core_1``
166.968 against 166.848 at ff_n40C_1v95), and with them the slack of paths
far from the change: 20 nets rerouted, and hold 0.44 ps worse at
ff_n40C_1v95 than release 1.1.

Three trials then tried to keep the trunks' wires as they are in release
1.1, and each failed sign-off's checks:

* Trial 2 let the router keep every wire. It cut ``clk_trunk_core_2``
  (73 fF of load left of 194), and the slack check failed hold by 42 ps at
  ff_n40C_1v95 on a dispatcher scan path that the trunk clocks.
* Trial 4 copied each trunk's wire into a wire of no net before the router
  ran and put it back after. The router had rerouted other nets where it
  had cut the trunks, so the routing check found 7 shorts and 36 rule
  markers (shorts, spacing and a cut) between trunks and signal nets, across
  the die.
* Trial 5 took the trunks off their double-width rule while the router ran.
  It left 4 trunks open (``clk_trunk_core_net``, ``clk_trunk_scan_ts_net``
  and two more), as on route-ch3-4.

Trial 3, the first trial's routing at 8 threads, gave the first's figures
to the digit. The script first routed as trials 1 and 3 did, and the ECO's
targets count the 15 trunks among the rerouted nets. Its slack targets are
release 1.1's figures, as asked; the trunks laid again leave several of
them between 0.07 and 0.74 ps short.

Trial 6 kept the trunks' wires another way (``eco/trunk_wires.tcl``). The
router reads a net whose wire is encoded FIXED as it stands and does not
route it (read in the router's source, and seen in this trial), so
before the route the script encodes each trunk's wire again as FIXED,
operation for operation, and takes the trunks off their rule so that the
common routing procedure does not lay them again. After the route it checks
that each trunk's wire is the FIXED one it wrote, and gives the wire its
first encoding back, which it checks too. The router ended with 0
violations after four passes (47, 17, 13, 0), the antenna check found
none, and only the six changed nets were rerouted::

   [INFO FLW-1011] Routing 6 changed nets again: net9946, u_epoch_time.epoch_q, net10792, clk_clk_root_ts_l0_3_net, u_epoch_time.epoch_start, u_epoch_time.epoch_last.
   [INFO FLW-1024] Kept the wires of 15 clock trunks, encoded as FIXED.
   [INFO FLW-0978] Routing the 0 clock trunk nets with the double-width rule from nothing.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1028] The 15 clock trunks kept their wires through the route.
   [INFO FLW-1013] Removed 5 filler cells, added 2 cells and 0 filler cells, rerouted 6 nets.

Sign-off counts 12 nets rerouted. A comparison of the nets in sign-off's
DEF of the start and the ECO's databases finds the two new nets, the four
other changed nets (``epoch_q`` and the clock leaf, reset and scan enable
nets) and five nets beside them whose wires the router moved while it
cleared its violations (``net10793``, ``net12460``, ``net6735``,
``gate_090980_clone_19_net`` and ``u_epoch_time.history_valid[2]``).

The trunk check is the project's own, so ``make eco-trunk-fault`` feeds it
two bad inputs on the rebuilt database of release 1.1: it refused a trunk
shortened by its last path (FLW-1026) and one without a wire (FLW-1025).

The ECO stage took 641 s at 4 threads. ``make eco-layout eco-final`` at 8
threads, on the database that make rebuilt (run rebuild-ch3-12), then wrote
the same ``5_route.odb`` (sha256 8b40a008cb607f49), ``6_final.odb``
(f49c594a68c2c4bc), ``6_final.def`` (d2b279f3566bf9b2) and ``6_final.v``
(193d95e0db7d7fff, the netlist of trial 3); the SPEF and GDS differ only in
their dates. The script now routes this way.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Routing check
     - Nets rerouted
     - Hold ff (func)
     - Hold ss (shift)
     - Setup ff (func)
   * - release 1.1
     -
     -
     -
     - +0.040653
     - +0.249889
     - +4.800850
   * - 1 (4 threads)
     - trunks laid again from their guides
     - passes
     - 20
     - +0.040210
     - +0.249154
     - +4.800636
   * - 2 (4 threads)
     - router alone
     - not run
     -
     - -0.042269
     -
     -
   * - 3 (8 threads)
     - trunks laid again from their guides
     - passes
     - 20
     - +0.040210
     - +0.249154
     - +4.800636
   * - 4 (8 threads)
     - trunks' wires copied back
     - 7 shorts
     -
     - +0.039803
     -
     -
   * - 5 (8 threads)
     - trunks off their rule
     - 4 opens
     -
     - +0.041224
     -
     -
   * - 6 (4 threads; 8 threads the same)
     - trunks' wires kept, encoded as FIXED
     - passes
     - 12
     - +0.040653
     - +0.249889
     - +4.800850

Setup at ss_100C_1v60 in func is +2.013829 ns in release 1.1 and in trials 1
and 3, since its worst path does not pass a rerouted trunk.

Sign-off trial of trial 6
-------------------------

Trial 6's layout went through the ECO's whole configuration in the same
way, at 4 cores (``-j 4``), in a copy of the project at commit 35a64fa,
whose pending list still held the row of the slack goals::

   PASS  rebuilt, design, size, structure, frozen, crossings, bench, equiv,
         coverage, placement, lvs, antenna, electrical, parasitics, slack,
         corners, power, exceptions, clocks, constrained, sdc, grid, drc,
         routing, macros, ir, rtl, gatesim, mutants
   FAIL  goals        16 of 17 items passed
         fail pending/*_slack_*: nothing fails under the pending row
         tsavorite_rge-eco:goals:*_slack_*: remove the row
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL tsavorite_rge-eco (not signed off): 29 passed; failed: goals, record

Every goal passed: 2 cells added, none removed, resized or moved, 12 nets
rerouted (at most 21), and each of the eight slack figures equal to
release 1.1's to the last digit that sign-off writes (setup +2.013829,
+4.800850, +20.276730 and +22.064656 ns; hold +0.189302, +0.040653,
+0.249889 and +0.040654 ns). The goals check failed only on the pending
row, which commit 31ee2d7 removes. Its ``rebuilt`` check compared the
views of trial 3 with themselves, since this copy's views had not been
written again; the views of trial 6 (``scripts/handoff.py``, HANDOFF PASS
in 1,057 s) differ from trial 3's in the Liberty timing, and are committed
in ``views/release-1.2``. The own checks on trial 6's layout were left to
the release run.

Sign-off trial of trial 3
-------------------------

Trial 3's layout was then taken through the ECO's whole configuration
(``signoff run signoff/tsavorite_rge_eco.toml``, every check but
``rebuilt``, which ran after the views were written), with the patched
sources from ``make eco-source`` and their synthesis from ``make
eco-synth`` (70,723 cells). This copy of the project stood outside the
workplace that holds the locked limits, so its lock check read not
applicable::

   PASS  design, size, structure, bench, antenna, placement, crossings,
         coverage, grid, frozen, macros, parasitics, electrical, slack,
         corners, exceptions, constrained, clocks, sdc, equiv, power,
         routing, mutants, gatesim, ir, rtl, lvs, drc
   FAIL  goals        9 of 16 items passed
         fail setup_slack_func_ff_n40C_1v95_ns: 4.8006 (at least 4.8008)
         fail setup_slack_shift_ss_100C_1v60_ns: 20.277 (at least 20.277)
         fail setup_slack_shift_ff_n40C_1v95_ns: 22.064 (at least 22.065)
         fail hold_slack_func_ss_100C_1v60_ns: 0.18924 (at least 0.1893)
         fail hold_slack_func_ff_n40C_1v95_ns: 0.04021 (at least 0.040653)
         fail hold_slack_shift_ss_100C_1v60_ns: 0.24915 (at least 0.24989)
         fail hold_slack_shift_ff_n40C_1v95_ns: 0.04021 (at least 0.040654)
   ERROR record       runs/signoff.csv has no row for tsavorite_rge-eco
   SIGNOFF FAIL tsavorite_rge-eco: 28 passed; failed: goals, record

The goals on cells (2 added, none removed, resized or moved) and on
rerouted nets (20, at most 21) pass; the seven slack goals miss as above,
and they stand in ``signoff/pending``. The record check needs the release
run's ``--record``. Equivalence passed against the patched RTL's
synthesis; the RTL comparison rests one of 38,322 points
(``u_dispatch.issue_time[10]``) on 20,000 random cycles, as sign-off notes.
Coverage is 98.49% of lines and 98.46% of branches, and 28 of 30 and 17 of
20 mutants are caught, with the survivors of release 1.1 (11, 26, 94, 96
and 103). The draw took no mutant in the new lines of the time domain. By
reasoning, not by a run: a mutant of ``epoch_q && !epoch_last`` either gives
release 1.1's behaviour back (``epoch_last`` stuck at 0, the second operand
lost) or takes no epoch at all (stuck at 1), and every strobe case fails
on each.

The hand-off views of this layout (``scripts/handoff.py --out
build/handoff-eco``) passed every comparison, and their LEF and Liberty
views are committed in ``views/release-1.2``. The LEF equals release 1.1's.

Own checks on the ECO's sources and layout, as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state (patched RTL)
     - passes
   * - scan shift
     - passes; eight chains, chain 7 now 1,577 flops with the new
       flip-flop after ``epoch_q``
   * - clock tree report, ss_100C_1v60
     - clk_ts 364 sinks (363), 1.635 to 2.012 ns, skew 0.376 ns (0.384);
       clk_core 2.357 to 3.379 ns, skew 1.022 ns, and 3.521 ns from
       scan_clk, the two misses of release 1.1
   * - reset report, ss and ff
     - every figure as release 1.1's; clk_ts has 23 reset pins (22),
       worst recovery +6.834 ns (ss), worst removal +0.231 ns (ff)
   * - utilization
     - 45.71%
   * - idle power (tt_025C_1v80)
     - 12.92% of full load with front-end traffic and 12.21% without
       (6.737 and 6.367 of 52.155 mW)
   * - stop and restart report (patched RTL and the ECO's netlist)
     - passes: on the ECO's netlist (sha256 622c33b938750924) 259 records
       matched, 89 after a clk_pkt loss, none lost or duplicated; on the
       patched RTL 255, 84 after a loss; clk_pkt, clk_ts and clk_ring each
       stopped 66 times during the workload

The ``rebuilt`` check then compared the committed views with these:
7 of 7 passed.

The start database of these trials was route-ch3-12's own ``6_final.odb``,
copied. ``make eco-layout eco-final eco-synth`` at 8 threads, on the
database that make rebuilt from the committed defaults (run
rebuild-ch3-12, the same bytes), wrote the same databases as trial 3::

   eco-start: .../base/6_final.odb is release 1.1's final database (sha256 8e1dc8ad790414e4...)
   [INFO FLW-1013] Removed 5 filler cells, added 2 cells and 0 filler cells, rerouted 6 nets.
   eco-layout: done in 824 s
   eco-final: done in 348 s
   eco-synth: done in 87 s

   5_route.odb   6b94a5f4ed781a3f   same as trial 3
   6_final.odb   622c33b938750924   same
   6_final.def   18f9cbb15ee53b3e   same
   6_final.v     193d95e0db7d7fff   same
   1_2_yosys.v   0f0e997b0382a69a   same (the patched RTL's synthesis)

So that sign-off trial was a trial of the layout that make built for
release 1.2 until commit 31ee2d7, which keeps the trunks' wires (trial 6).
Neither trial is release 1.2's release run, which is ``make signoff`` from
an empty build folder with ``--record`` (run record release-1.2).

Weaknesses and what was not run
-------------------------------

* The bench takes a strobe held high through a time domain release as one
  epoch at one of the edges near the release, and it assumes that the first
  edge after the release falls within 8 clk_ts edges of the ``LINK_STATUS``
  read that shows the domain running. The interface document gives no such
  bound; in a bench copy that could see the release, the margin was 15 to
  30 edges.
* A one-cycle strobe that rises at the first clk_ts edge after a loss falls
  while the domain is still in reset, so the case "a strobe in the first
  cycle after restart" is a pulse that rises at that edge and stays high
  through the release.
* ``make signoff`` runs the ladder and saturation, and ``make
  bench-channels`` the builds with four and five channels, on release 1.1's
  sources only. On the patched sources (``make eco-source``, then
  ``scripts/run_bench.sh build/eco/design.json`` with the same settings as
  those targets) they were run once by hand, beside the release run of
  commit 31ee2d7: with four and with five channels 12 of 12 runs passed,
  and the ladder and saturation runs passed. No make target runs them on
  the patched sources.
* ``doc/stop_restart.rst`` still holds the tables of route-ch3-10's run.
