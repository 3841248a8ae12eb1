tree-ch3-8: the core tree by regions, trunks to the root gate twins
===================================================================

Release 1.1's core tree (``feed``, tree-ch3-7 and route-ch3-12) passes six
cells from the test mux to a gated core flop (trunk, root gate twin at the
root, feeder, branch buffer, gate clone) and five to a free one, and its
spread is built in and trimmed afterwards. This run builds a core tree in
which every core sink passes the same four cells below the test mux: a
trunk buffer at the pins, a twin of its root driver (a root gate, or the
root buffer for the free sinks), a branch buffer and a leaf buffer or gate
at the sinks. It is the first of three trees of different structure judged
at global route against the entry conditions for detailed routing (clk_core
skew of 0.5 ns or less and 2.85 ns or less from ``scan_clk`` at ss, the pkt,
ts and ring trees within their limits).

Structure
---------

``CLOCK_ROOT_GATE_TWINS_CORE = region`` (``flow/clock_tree.tcl``, procedure
``build_core_regions``):

* Every root driver of the core (the five root gates and the root buffer)
  first gets its leaves: a ``clkbuf_16`` for each compact group of its free
  flops (as before) and a clone of each synthesis gate for each compact
  group of that gate's flops, within ``CLOCK_GATE_LOAD``. The SRAM gates
  stay beside their macros.
* All the core's leaves are cut into regions by halving the longer side,
  each within ``CLOCK_REGION_SPAN`` (1,100 um, width plus height) and
  ``CLOCK_REGION_LEAVES`` (400).
* In each region, each root driver with leaves there gets branch buffers at
  the region's centre, one for each compact group of its leaves within
  ``CLOCK_BRANCH_LOAD`` (0.2 pF) with the wire from the centre, and twins at
  the centre, a gate twin for at most ``CLOCK_REGION_GATE_FANOUT`` (2)
  branch buffers within 0.045 pF and a root buffer twin for at most 8
  within 0.1 pF. Every twin of a root gate has the gate's enable and test
  enable, so each stops the whole of its branches.
* Each region's twins get trunk buffers of their own at the pins, at most
  ``CLOCK_TRUNK_TWINS`` (12) twins to a trunk, with the double-width rule.
  The trunks carry the clock from the pins to the regions, so no feeder is
  needed and no gate drives a long wire. The core test mux drives the trunks
  and is sized to ``mux2_8`` (``CLOCK_CORE_MUX_CELL``).
* The balance (``flow/clock_balance.tcl``) gets trunk rounds for this tree
  (``CLOCK_BALANCE_TRUNK_ROUNDS``): a region whose sinks all arrive early
  gets a delay cell in front of its trunk. Then the branch rounds run as
  before, and no leaf round (``CLOCK_BALANCE_LEAF_ROUNDS = 0``), so no leaf
  driver is made smaller.

The repair on the routed layout gets ``CLOCK_PIN_REPAIR = stop``: with it,
a routed register clock pin over 0.22 ns at ss_100C_1v60 stops the flow
(FLW-0992) in place of getting a clock buffer, so that the cause goes back
to the tree stage. Run alone in a session on route-ch3-12's routed layout
before its repair (the stop branch of ``flow/eco.tcl``, read from the file),
it stopped as it must::

   [ERROR FLW-0992] 59 routed clock pins over 0.22 ns at ss_100C_1v60; the tree stage must size their leaf nets.

The 20 that it lists read 0.220 to 0.225 ns at ss; on the same extraction at
tt_025C_1v80 no register clock pin of that layout was over 146 ps.

Wire model of the tree stage
----------------------------

The first region trees read a trunk of 1.4 mm at 0.37 ns of wire delay and
0.92 ns of slew at its far end on placement estimates. The estimate gives
the clock wire model (``set_wire_rc -clock``, met3) only to nets whose
database signal type is CLOCK, and the nets that ``insert_buffer`` makes
are signal nets, which get the met1 model with nearly six times the
resistance. With the trunk's net marked as a clock net, the same session
read 0.089 ns of wire delay and 0.78 ns of slew. In release 1.1's tree
the nets of the twins and gate clones, which the script makes with
``dbNet_create``, are clock nets, and
the nets that ``insert_buffer`` makes for the trunk at the pins, the root
buffer, the feeders, branch buffers, leaf buffers and the balance's delay
cells are signal nets, so its tree-stage figures and its balance rested on
a mix of the two models (on this tree the marking found 1,018 such nets).
The global router counted 3,003 clock nets on route-ch3-12, about every
net of its trees; whether the router or the global-route estimates depend
on the signal type was not checked.
``CLOCK_NET_MARK = 1`` now marks every net from the clock pins through
buffers, gates and muxes as a clock net, and the balance marks the nets of
its delay cells. It is off for the tree of release 1.1, so that ``make``
still rebuilds that layout: with every new option at its default, the
committed scripts rebuilt route-ch3-12's tree stage database bit for bit
(sha256 efe0609c75f4d8e3, 8 threads). Its global route at 8 threads then
logged every figure of route-ch3-12's global route (run at 4 threads) line
for line, with a database that differs in its bytes; the stages after it
were not rebuilt.

Against route-ch3-12's extraction (route stage, before the repair), read in
sessions of OpenROAD at ss_100C_1v60, the wire capacitance of the clock nets
came out as follows (median, and the 90th percentile of the ratio):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Routed wire (pF, median)
     - Global route / routed
     - Tree stage, clock model / routed
   * - trunks, double-width rule
     - 12
     - 0.097
     - 1.25 (1.44)
     - 1.59 (1.79)
   * - feeders
     - 68
     - 0.141
     - 0.93 (1.01)
     - 0.99 (1.13)
   * - branch buffers
     - 398
     - 0.052
     - 0.98 (1.16)
     - 1.04 (1.22)
   * - leaf buffers
     - 369
     - 0.016
     - 1.26 (1.51)
     - 0.99 (1.14)
   * - gates and gate clones
     - 2,075
     - 0.013
     - 1.14 (1.44)
     - 0.97 (1.12)

The trunks on the double-width rule were extracted at 0.135 fF/um (median)
against 0.215 fF/um in the clock model and 0.169 fF/um at global route; the
other clock nets came out within a few percent of the model. So the tree
stage overstates the trunks' load by about 60% and global route by about
a quarter, and the global route overstates the leaf nets by 14 to 26%.

Trials at the tree stage before the run
---------------------------------------

Each was a ``make cts NUM_CORES=4`` in a build folder of its own from
release 1.1's placement, read with the clock tree report on placement
estimates at ss_100C_1v60 in shift (``scan_clk`` to the core tree):

.. list-table::
   :header-rows: 1

   * - Trial
     - Core tree from ``scan_clk`` (skew)
     - What it showed
   * - trunks split by an estimated load of 0.4 pF each
     - 2.991 to 3.668 ns (0.677)
     - 37 trunks; the test mux drove 0.33 pF and took 0.958 ns
   * - one trunk a region, 11 regions, four branch buffers a gate twin
     - 2.578 to 3.343 ns (0.765)
     - a gate twin at 0.072 pF took 0.788 ns
   * - two branch buffers a gate twin, gate clones within 0.028 pF
     - 2.647 to 3.390 ns (0.743)
     - the trunk's wire read 0.37 ns (the signal wire model, above); at
       global route 2.595 to 3.518 ns (0.923), no overflow, where branch
       buffers stood part way out to their groups and a twin drove
       0.114 pF
   * - branch buffers at the region's centre, clock nets marked
     - 2.654 to 3.343 ns (0.689)
     - one trunk carried 29 twins of a dense region, 0.507 pF, 0.834 ns
   * - at most 300 leaves a region and 12 twins a trunk
     - 2.683 to 3.274 ns (0.591)
     - 17 trunks; the test mux at 0.161 pF took 0.656 ns

The first three ran before the clock nets were marked. The run takes at
most 400 leaves a region and 12 twins a trunk (15 trunks).

Build
-----

From release 1.1's placement (the synthesis, floorplan and placement keys
of route-ch3-12), in a build folder of its own::

   make grt NUM_CORES=4 CLOCK_ROOT_GATE_TWINS_CORE=region CLOCK_NET_MARK=1 \
     CLOCK_CORE_MUX_CELL=sky130_fd_sc_hd__mux2_8 CLOCK_GATE_LOAD=0.028 \
     CLOCK_BALANCE_LEAF_ROUNDS=0 CLOCK_GRT_NDR=off

The tree stage took 207 s::

   [INFO FLW-0954] clk_core: 2241 leaves in 10 regions, 236 branch buffers, 130 root driver twins under 15 trunk buffers.
   [INFO FLW-0939] Added 843 clock buffers and 2274 gate clones.
   [INFO FLW-0956] Marked 1018 more nets of the clock trees as clock nets.

The tree was built by a working copy of the scripts in which the options
above were not yet options; the committed scripts with the options above
rebuilt the tree stage's database bit for bit (sha256 ece3d9f579a58ea8 for
both, 4 threads). The balance's trunk rounds slowed no trunk (every region
holds late and early sinks), and its branch rounds slowed 53, 14 and 6
branches (7 delay cells). The gate clones within 0.028 pF number 2,274,
against 1,705 at 0.035 pF in release 1.1's tree.

The first global route kept the trunks' rule and stopped in the incremental
routing after the timing repair::

   [ERROR GRT-0183] Net clk_trunk_core_2_net: heap underflow during 3D maze routing.

With ``CLOCK_GRT_NDR=off`` the 25 trunk nets lost their rule for global
routing and got it back after the antenna repair (FLW-0957, FLW-0961).
Global route then took 2,244 s with no overflow. Its repair found no setup
violation and 304 hold endpoints, and left the worst hold slack at
+0.011 ns (RSZ-0064: not every endpoint reached the 0.1 ns margin).

Results
-------

Clock tree report (``scripts/clock_tree_report.tcl``) on the tree stage
(placement estimates) and on global route (estimates on the global
routes), each mode at each corner; only ss_100C_1v60 is judged.

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - clk_core func (skew)
     - scan_clk to the core tree (skew)
     - scan_clk to pkt, ts, ring (latest)
   * - tree stage, ss_100C_1v60
     - 2.449 to 3.080 ns (0.631)
     - 2.599 to 3.231 ns (0.631)
     - 3.156, 2.538, 2.392 ns
   * - tree stage, tt_025C_1v80
     - 1.404 to 1.724 ns (0.320)
     - 1.491 to 1.811 ns (0.320)
     - 1.783, 1.429, 1.330 ns
   * - tree stage, ff_n40C_1v95
     - 0.952 to 1.167 ns (0.215)
     - 1.012 to 1.227 ns (0.215)
     - 1.225, 0.978, 0.910 ns
   * - global route, ss_100C_1v60
     - 2.403 to 3.119 ns (0.716)
     - 2.542 to 3.259 ns (0.716)
     - 3.125, 2.556, 2.402 ns
   * - global route, tt_025C_1v80
     - 1.380 to 1.764 ns (0.384)
     - 1.462 to 1.846 ns (0.384)
     - 1.769, 1.433, 1.338 ns
   * - global route, ff_n40C_1v95
     - 0.933 to 1.203 ns (0.270)
     - 0.988 to 1.258 ns (0.270)
     - 1.207, 0.975, 0.909 ns

Stages at ss_100C_1v60 in shift, tree stage (clock tree report)::

   scan_clk:core latest: u_dispatch.beat\[23\]$_DFFE_PP_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -    0.15      0.0        -      -  scan_clk
     mux2_8               0.623   0.003    0.773   0.1428     15  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.794   0.072     1.57   0.4235     12  clk_trunk_core
     sdlclkp_4            0.626   0.001    2.268   0.0313      1  u_clock_reset.u_engine_gate.u_gate
     clkbuf_16            0.466   0.008    2.735   0.1757     11  clk_u_clock_reset_u_engine_gate_u_gate_l1_0
     sdlclkp_4            0.486   0.001     3.23   0.0294      8  gate_088922_clone_7
   scan_clk:core earliest: u_clock_reset.u_report_sync.q\[3\]$_DFF_PN0_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -    0.15      0.0        -      -  scan_clk
     mux2_8               0.623   0.003    0.773   0.1428     15  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.677   0.037    1.453   0.2988     12  clk_trunk_core_9
     clkbuf_16            0.408     0.0    1.898   0.0192      3  clk_root_core_twin_4
     clkbuf_8              0.39   0.003    2.289   0.0912      6  clk_clk_root_core_l1_163
     clkbuf_16            0.307     0.0    2.599    0.011      3  clk_clk_root_core_l0_35

Stages at ss_100C_1v60 in shift, global route (clock tree report)::

   scan_clk:core latest: u_dispatch.beat\[24\]$_DFFE_PP_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.147      0.0        -      -  scan_clk
     mux2_8               0.633   0.004     0.78   0.1493     15  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.678   0.142    1.463   0.3579     12  clk_trunk_core
     sdlclkp_4            0.602   0.001    2.206   0.0289      1  u_clock_reset.u_engine_gate.u_gate
     clkbuf_16             0.49   0.038    2.697   0.2194     11  clk_u_clock_reset_u_engine_gate_u_gate_l1_0
     sdlclkp_4            0.523   0.001    3.258   0.0326      8  gate_088922_clone_7
   scan_clk:core earliest: u_clock_reset.u_ts_seq.state\[0\]$_DFF_PN1_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.147      0.0        -      -  scan_clk
     mux2_8               0.633   0.004     0.78   0.1493     15  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.641   0.029    1.425   0.2557     12  clk_trunk_core_9
     clkbuf_16            0.385   0.001     1.84   0.0224      3  clk_root_core_twin_4
     clkbuf_8              0.39   0.004     2.23   0.0907      6  clk_clk_root_core_l1_163
     clkbuf_16            0.308     0.0    2.542   0.0123      3  clk_clk_root_core_l0_35

Against the conditions for detailed routing at global route: clk_core skew
0.716 ns (0.5 or less), 3.259 ns from ``scan_clk`` (2.85 or less), and the
pkt tree at 3.125 ns, over its limit of 3.0. The tree misses all three and
was not routed. The idle power estimate and the reset report were not run
on it.

The stages of the latest sink give the cause. The test mux and the four
cells below it take 0.49 to 0.82 ns each at ss: the test mux drives 15 trunks (0.149 pF,
0.633 ns), the trunks carry the clock 0.7 to 1.8 mm from the south pins to
their regions, and the latest sink's trunk, 1.6 mm to the densest region,
drives 0.358 pF at global route (0.678 ns and 0.142 ns of wire), the gate
twin takes 0.602 ns behind the trunk's slow edge, the branch buffer 0.49 ns
and the gate clone 0.52 ns, with 0.147 ns from the ``scan_clk`` pin. Fewer
trunks load each one with more twins and a longer spread, and more trunks
load the mux; the trials above moved the latest sink between 3.23 and
3.67 ns on the tree stage and none came near 2.85 ns. The spread comes from
the trunks' lengths (0.21 to 0.43 pF estimated) and from gated against free
paths (a gate twin and a gate clone against two buffers), which the branch
balance narrows only to about 0.6 ns on the tree stage, and which global
route widens. The pkt tree, which this tree leaves as it was, reads
3.125 ns here against 3.028 ns on tree-ch3-7: with the gate clones at
0.028 pF its mux drives 10 loads (0.091 pF, 0.627 ns) against 8 (0.069 pF,
0.579 ns) on release 1.1's tree at global route.
