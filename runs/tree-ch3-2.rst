tree-ch3-2: the tree on the RTL with the engine gate
====================================================

The RTL with the engine's root gate (main at 713e552) was merged and taken
from synthesis through placement and the tree stage (``make cts``, 5
threads), with the tree of run tree-ch3-1. The tree script found the new
gate by its query::

   [INFO FLW-0934] clk_core: 4 root gates found on clk_trunk_core_net.
   [INFO FLW-0936] u_clock_reset.u_engine_gate.u_gate: 260 gates, 76 leaf and 57 branch buffers under 15 root drivers.
   [INFO FLW-0936] clk_root_core: 114 gates, 51 leaf and 60 branch buffers under 8 root drivers.
   [INFO FLW-0940] clk_core: 73 root drivers under 7 trunk buffers.

``make ci-flow`` passed on this placement (check-placed 0 failures in each
mode, the floorplan check 0 failed, and its fault target failed as it
must).

Balance runaway
---------------

The first tree came out worse than its own balance began::

   [INFO FLW-0951] Round 4, clk_core: latest sink at 3.273 ns, 1812 drivers.
   [INFO FLW-0951] Round 5, clk_core: latest sink at 3.411 ns, 1812 drivers.
   [INFO FLW-0951] Round 6, clk_core: latest sink at 3.532 ns, 1812 drivers.
   [INFO FLW-0952] Round 6: slowed 639 early drivers (816 delay cells so far).

Delay cells in front of leaf drivers ran longer than their table delay
(slow inputs), a few became the domain's latest sinks, and each later round
took its mark from the new latest sink. The balance now keeps the mark of
its first round for each domain and picks a delay cell only where 1.25 times
its table delay fits the gap.

Trunks through the south opening
--------------------------------

With 73 root drivers and twelve to a trunk the core had seven double-width
trunks. The trial global route removed the rule from all seven
(``GRT-0273 Disabled NDR (to reduce congestion)``) and had not finished
after 40 minutes, where the old RTL's tree routed in three. Sixteen drivers
to a trunk gives five trunks, and the lighter mux is faster too.

.. list-table:: Tree stage, ss_100C_1v60, placement estimates (ns)
   :header-rows: 1

   * - Figure
     - first tree
     - mark held
     - five trunks
   * - clk_core, func
     - 2.874 to 3.717
     - 2.649 to 3.273
     - 2.602 to 3.205
   * - clk_core skew
     - 0.843
     - 0.624
     - 0.603
   * - core tree from scan_clk
     - 3.860
     - 3.416
     - 3.348
   * - clk_pkt skew, from scan_clk
     - 0.373, 2.969
     - 0.373, 2.969
     - 0.373, 2.969
   * - clk_ts skew, from scan_clk
     - 0.287, 2.476
     - 0.287, 2.476
     - 0.287, 2.476
   * - clk_ring skew, from scan_clk
     - 0.491, 2.313
     - 0.491, 2.313
     - 0.491, 2.313

At the tree stage of the five-trunk tree the other corners read, func and
from scan_clk: clk_core 1.444 to 1.818 ns (skew 0.373) and 1.901 ns at
tt_025C_1v80, 0.968 to 1.251 ns (0.283) and 1.307 ns at ff_n40C_1v95;
clk_pkt, clk_ts and clk_ring spread 0.213, 0.150 and 0.280 ns at tt and
0.153, 0.100 and 0.199 ns at ff.

``tsavorite_rge_clock_trees_cts.png`` draws this tree stage (``scripts/clock_tree_png.py``,
a line from each driver to each load, since nothing is routed yet; core red,
pkt blue, ts green, ring orange, scan_clk purple). ``make clock-tree-image``
draws the routed wires of the final layout in the same colours.

The latest core sinks are now channel 2's dispatcher queues, which the new
RTL put behind channel 2's gate. They lie about 1,000 um west of the root,
and the branch buffer of a root gate stays at the root::

   sdlclkp_4  u_clock_reset_g_chan_2_u_gate_u_gate_twin_2   d0.696 load 0.073
   clkbuf_16  clk_u_clock_reset_g_chan_2_u_gate_u_gate_l1_8 d0.571 load 0.276
   sdlclkp_4  gate_089215_clone_1   in 2.684 (slew 0.524)   d0.588 load 0.033 -> 3.273 ns

The reset report on the same database (``scripts/reset_report.tcl`` with
placement estimates) gave for the core tree +6.435 ns of recovery and
+0.704 ns of removal at ss_100C_1v60, and +10.500 and +0.254 ns at
ff_n40C_1v95, six buffers from the synchronizer. Its fault case (a 1.0 ns
core clock on the previous tree stage) failed with recovery -5.271 ns, as it
must.

Congestion at the core root
---------------------------

The final flow's global route of the five-trunk tree ran the router's
overflow rounds for over half an hour. Its congestion reports put about 95%
of the overflow within 250 um of the core root, among the 253 branch wires
of the four root gates, which all leave the root because a root gate must
drive no long wire (``congestion-5.rpt``: 391 boxes, overflow 533, 488 of it
near the root). Two trials, judged and not kept:

.. list-table:: Trials against the root congestion, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Trial
     - clk_core, tree stage
     - clk_core, trial route
     - Route
   * - branch buffers kept 150 um off the root
     - 3.025 to 3.679 (0.655)
     - not run
     - not run
   * - branch groups of 0.16 pF and 20 (167 root-gate branches)
     - 2.525 to 3.213 (0.688)
     - 2.514 to 3.692 (1.178)
     - 275 s, no overflow rounds

The first makes every gated path slower, since a gate drives the clearance.
The second routes, but its far branches to channel 2's queues run 0.48 ns
later on the routes than estimated. The fix that remains is to place root
gate twins out towards their far groups and let the trunks carry the
distance. It has not been built.

Not done: the tree with five trunks was not judged at global route before
this record (its trial route was still in the router's overflow rounds), and
the targets of 0.6 ns skew and 3.0 ns from scan_clk are missed at the tree
stage on the core.
