tree-flow-ch3: the flow's own tree builder below each root driver (baseline)
============================================================================

A baseline for the trees of tree-ch3-8 to tree-ch3-10, not a candidate:
the muxes, trunks, root gates and root buffers stand where
``flow/clock_tree.tcl`` puts them for release 1.1 (root gates at the core
root, SRAM gates beside their macros), and the flow's tree builder
(``clock_tree_synthesis``, with its sink clustering and level balancing)
builds the tree below every root driver and every synthesis and SRAM gate.

Build
-----

In a build folder of its own, from release 1.1's placement::

   make grt NUM_CORES=3 CLOCK_TREE_BUILDER=flow CLOCK_CORE_MUX_CELL=sky130_fd_sc_hd__mux2_8 \
     CLOCK_BALANCE_ROUNDS=0 CLOCK_BALANCE_LEAF_ROUNDS=0

``CLOCK_TREE_BUILDER = flow`` makes the tree script stop after the roots
and hand the builder ``-clk_nets`` with the output nets of the 10 root
drivers of the four domains, the 290 synthesis gates and the six SRAM
gates (306 nets), with ``-sink_clustering_enable -balance_levels
-repair_clock_nets -apply_ndr none`` and the buffers ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16``. The core test mux was at ``mux2_8``, which
the working copy of the scripts that built this tree applied and the
committed scripts apply with the setting above. The project's own balance
was left out, so the figures are the builder's. The tree stage took 187 s
and global route 2,059 s, with no overflow.

The first global route of this tree, with the builder's default
non-default rules, stopped in the maze router on one of the builder's nets
(``[ERROR GRT-0183] Net clknet_0__031310_: heap underflow during 3D maze
routing``); with ``-apply_ndr none`` it completed. The tree stage was the
same in both.

Results
-------

Clock tree report on the tree stage (placement estimates) and on global
route, each mode at each corner; only ss_100C_1v60 is judged.

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - clk_core func (skew)
     - scan_clk to the core tree (skew)
     - scan_clk to pkt, ts, ring (latest)
   * - tree stage, ss_100C_1v60
     - 2.700 to 4.778 ns (2.078)
     - 2.847 to 4.925 ns (2.078)
     - 4.493, 3.487, 4.263 ns
   * - tree stage, tt_025C_1v80
     - 1.564 to 2.801 ns (1.236)
     - 1.650 to 2.886 ns (1.236)
     - 2.635, 2.000, 2.409 ns
   * - tree stage, ff_n40C_1v95
     - 1.093 to 1.957 ns (0.865)
     - 1.152 to 2.016 ns (0.865)
     - 1.827, 1.369, 1.613 ns
   * - global route, ss_100C_1v60
     - 2.655 to 4.880 ns (2.225)
     - 2.796 to 5.021 ns (2.225)
     - 4.775, 3.488, 4.326 ns
   * - global route, tt_025C_1v80
     - 1.497 to 2.882 ns (1.385)
     - 1.579 to 2.964 ns (1.385)
     - 2.726, 1.956, 2.442 ns
   * - global route, ff_n40C_1v95
     - 1.024 to 1.986 ns (0.962)
     - 1.080 to 2.043 ns (0.962)
     - 1.840, 1.309, 1.635 ns

Stages at ss_100C_1v60 in shift, tree stage (clock tree report)::

   scan_clk:core latest: u_chan\[1\].u_channel.ring_t\[2\]\[27\]$_DFFE_PP_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.143      0.0        -      -  scan_clk
     mux2_8               0.337     0.0     0.48   0.0097      1  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.452    0.19    0.932   0.3062      6  clk_trunk_core
     sdlclkp_4            0.733   0.002    1.855   0.0697      2  u_clock_reset.g_chan\[1\].u_gate.u_gate
     clkbuf_16            0.531   0.006    2.388   0.1676      2  clkbuf_0_u_chan\[1\].u_channel.clk
     clkbuf_16            0.713    0.01    3.107   0.3663      5  clkbuf_1_1_0_u_chan\[1\].u_channel.clk
     clkbuf_16            0.585   0.004    3.703   0.1334      4  clkbuf_leaf_3_u_chan\[1\].u_channel.clk
     sdlclkp_4             0.39     0.0    4.097   0.0109      1  _071831_
     clkbuf_16            0.448   0.005    4.546   0.1945     16  clkbuf_0__014489_
     clkbuf_16            0.373   0.001    4.924   0.0404     10  clkbuf_4_5_0__014489_
   scan_clk:core earliest: u_chan\[2\].u_hist_tone.rd_pending$_DFFE_PN0P_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.143      0.0        -      -  scan_clk
     mux2_8               0.337     0.0     0.48   0.0097      1  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.452   0.188    0.932   0.3062      6  clk_trunk_core
     sdlclkp_4             0.64   0.001     1.76    0.043      2  u_clock_reset.u_hist_gate.u_gate
     clkbuf_16            0.293     0.0    2.055   0.0097      1  clkbuf_regs_1_
     clkbuf_16            0.377   0.005    2.432   0.1478      4  clkbuf_0_clk_hist_regs
     clkbuf_16            0.396   0.014    2.833   0.0895     11  clkbuf_2_0_0_clk_hist_regs

Stages at ss_100C_1v60 in shift, global route (clock tree report)::

   scan_clk:core latest: u_core_regs.perf_samples\[25\]$_DFFE_PN0P_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.147      0.0        -      -  scan_clk
     mux2_8               0.347     0.0    0.495   0.0126      1  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.562    0.04    1.057   0.3196      6  clk_trunk_core
     clkbuf_16            1.845   0.427    2.942   1.5006    210  clk_root_core
     sdlclkp_4            0.926     0.0    4.295   0.0109      1  _086389_
     clkbuf_16            0.379   0.006    4.674    0.119      8  clkbuf_0__028802_
     clkbuf_16            0.339   0.002    5.019   0.0511      9  clkbuf_3_0__f__028802_
   scan_clk:core earliest: u_chan\[2\].u_hist_tone.rd_pending$_DFFE_PN0P_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.147      0.0        -      -  scan_clk
     mux2_8               0.347     0.0    0.495   0.0126      1  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.562   0.028    1.057   0.3196      6  clk_trunk_core
     sdlclkp_4            0.613   0.002    1.698    0.044      2  u_clock_reset.u_hist_gate.u_gate
     clkbuf_16            0.298     0.0    1.998   0.0118      1  clkbuf_regs_1_
     clkbuf_16            0.379   0.009    2.377   0.1514      4  clkbuf_0_clk_hist_regs
     clkbuf_16            0.403   0.007    2.789   0.0912     11  clkbuf_2_0_0_clk_hist_regs

The builder's trees miss by far: clk_core skew 2.225 ns and 5.021 ns from
``scan_clk`` at global route, and every other domain over 0.6 ns of skew.
Below each gate it builds a tree of its own for the gate's flops, so a
channel flop behind a synthesis gate passes up to nine cells, and nothing
balances one gated tree against another (the latest core sink above has
three buffers between the channel gate and a synthesis gate, then two
more). On global route the core root buffer drives 210 loads at 1.5 pF
(1.845 ns): the builder skips a net that a clock buffer already drives
(``[WARNING CTS-0105] Net "clk_root_core_net" already has clock buffer
clk_root_core. Skipping...``, and the same for the pkt, ts and ring root
buffers), so the free flops and synthesis gates of every domain hang on
their root buffer itself.

It is the baseline against which the project's own trees (0.70 to 0.84 ns of
skew at global route) were judged, and it was not routed; no other check
was run on it.
