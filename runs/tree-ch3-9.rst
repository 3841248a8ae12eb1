tree-ch3-9: the core tree by regions, with a region buffer in front of the twins
================================================================================

The second of three trees of different structure judged at global route
(tree-ch3-8 gives the conditions). It is tree-ch3-8's tree with one more
ungated stage: each trunk ends on region buffers at the centre of its
region, and these drive the root gate twins and root buffer twins there.
So the long trunk wire carries one or two buffer inputs in place of up to
twelve twin inputs, and the gate twins see a sharp edge, at the cost of a
fifth cell below the test mux. It is the structure of "gate twins at the
centroid of their branch, fed by one ungated stage".

Structure
---------

As tree-ch3-8 (``CLOCK_ROOT_GATE_TWINS_CORE = region``), with
``CLOCK_REGION_BUFFER = 1``: in each region the twins are split into compact
groups within ``CLOCK_REGION_BUFFER_LOAD`` (0.05 pF), each group behind a
``clkbuf_16`` at the region's centre, and the region's trunk drives these
buffers. Every core sink passes the test mux, a trunk, a region buffer, a
root driver twin, a branch buffer and a leaf buffer or gate.

Trials at the tree stage before the run
---------------------------------------

With region buffers within 0.08 pF, before the clock nets were marked,
the tree stage read 2.840 to 3.497 ns from ``scan_clk`` (0.658 ns of skew);
with the nets marked, 2.932 to 3.513 ns (0.581). A region buffer there
drove 16 twins at 0.155 pF (0.586 ns), so the run limits each to 0.05 pF.

Build
-----

From release 1.1's placement, in a build folder of its own::

   make grt NUM_CORES=4 CLOCK_ROOT_GATE_TWINS_CORE=region CLOCK_REGION_BUFFER=1 \
     CLOCK_NET_MARK=1 CLOCK_CORE_MUX_CELL=sky130_fd_sc_hd__mux2_8 \
     CLOCK_GATE_LOAD=0.028 CLOCK_BALANCE_LEAF_ROUNDS=0

The tree stage took 211 s::

   [INFO FLW-0954] clk_core: 2241 leaves in 10 regions, 236 branch buffers, 130 root driver twins under 10 trunk buffers.
   [INFO FLW-0939] Added 859 clock buffers and 2274 gate clones.

It was built by the same working copy of the scripts as tree-ch3-8, whose
tree the committed scripts rebuilt bit for bit; this tree was not rebuilt.
Global route kept the trunks' rule and took 2,537 s with no overflow. Its
repair found no setup violation and 168 hold endpoints, inserted 70 hold
buffers and left the worst hold slack at +0.100 ns.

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
     - 2.613 to 3.236 ns (0.623)
     - 2.763 to 3.386 ns (0.623)
     - 3.156, 2.538, 2.392 ns
   * - tree stage, tt_025C_1v80
     - 1.460 to 1.811 ns (0.351)
     - 1.548 to 1.899 ns (0.351)
     - 1.783, 1.429, 1.331 ns
   * - tree stage, ff_n40C_1v95
     - 0.991 to 1.237 ns (0.246)
     - 1.051 to 1.297 ns (0.246)
     - 1.225, 0.978, 0.910 ns
   * - global route, ss_100C_1v60
     - 2.542 to 3.236 ns (0.695)
     - 2.682 to 3.376 ns (0.695)
     - 3.132, 2.545, 2.452 ns
   * - global route, tt_025C_1v80
     - 1.428 to 1.819 ns (0.391)
     - 1.510 to 1.900 ns (0.391)
     - 1.774, 1.425, 1.377 ns
   * - global route, ff_n40C_1v95
     - 0.961 to 1.242 ns (0.281)
     - 1.016 to 1.297 ns (0.281)
     - 1.211, 0.968, 0.940 ns

Stages at ss_100C_1v60 in shift, tree stage (clock tree report)::

   scan_clk:core latest: u_dispatch.g_chan\[2\].entry\[229\]$_DFFE_PP_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -    0.15      0.0        -      -  scan_clk
     mux2_8               0.537   0.002    0.687   0.0986     10  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.697   0.056    1.386   0.3636      3  clk_trunk_core
     clkbuf_16            0.519   0.002    1.961   0.0719      8  clk_region_core_0_1
     sdlclkp_4            0.504   0.002    2.466   0.0499      2  u_clock_reset_g_chan_2_u_gate_u_gate_twin_5
     clkbuf_16            0.444   0.006    2.912   0.1242     12  clk_u_clock_reset_g_chan_2_u_gate_u_gate_l1_22
     sdlclkp_4            0.467   0.001    3.385   0.0316      8  gate_088880_clone_6
   scan_clk:core earliest: u_track_loop.step_load\[1\]$_DFF_PN0_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -    0.15      0.0        -      -  scan_clk
     mux2_8               0.537   0.003    0.687   0.0986     10  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.503   0.014    1.193   0.1682      2  clk_trunk_core_4
     clkbuf_16             0.36   0.001    1.566   0.0409      5  clk_region_core_4_0
     sdlclkp_4            0.365     0.0    1.933   0.0166      2  u_clock_reset_u_engine_gate_u_gate_twin_6
     clkbuf_8             0.488   0.008    2.421    0.131      6  clk_u_clock_reset_u_engine_gate_u_gate_l1_131
     clkbuf_16            0.335     0.0    2.763   0.0044      1  clk_u_clock_reset_u_engine_gate_u_gate_l0_22

Stages at ss_100C_1v60 in shift, global route (clock tree report)::

   scan_clk:core latest: u_dispatch.beat\[24\]$_DFFE_PP_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.147      0.0        -      -  scan_clk
     mux2_8               0.546   0.003    0.693   0.1038     10  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.627   0.077    1.323    0.314      3  clk_trunk_core
     clkbuf_16            0.507   0.003    1.907   0.0839      8  clk_region_core_0_0
     sdlclkp_4             0.44   0.003     2.35   0.0298      1  u_clock_reset.u_engine_gate.u_gate
     clkbuf_16            0.489    0.02    2.842   0.2061     11  clk_u_clock_reset_u_engine_gate_u_gate_l1_0
     sdlclkp_4            0.513   0.001    3.375   0.0326      8  gate_088922_clone_7
   scan_clk:core earliest: u_core_regs.hist_addr\[13\]$_DFFE_PN0P_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.147      0.0        -      -  scan_clk
     mux2_8               0.546   0.003    0.693   0.1038     10  u_clock_reset.u_core_mux.u_mux
     clkbuf_16             0.46   0.007    1.156   0.1232      2  clk_trunk_core_4
     clkbuf_16            0.345   0.001    1.507    0.053      6  clk_region_core_4_1
     clkbuf_16            0.265   0.001    1.773   0.0286      5  clk_root_core_twin_3
     clkbuf_2             0.181     0.0    1.955   0.0032      1  clk_delay_411864
     clkbuf_4             0.384   0.002     2.34   0.0489      3  clk_clk_root_core_l1_129
     clkbuf_16            0.339   0.001    2.681   0.0361      6  clk_clk_root_core_l0_19

Against the conditions for detailed routing at global route: clk_core skew
0.695 ns (0.5 or less), 3.376 ns from ``scan_clk`` (2.85 or less), and the
pkt tree at 3.132 ns, over its limit of 3.0. The tree misses all three and
was not routed. The idle power estimate and the reset report were not run
on it.

The region buffer does what it was for: the latest sink's trunk carries
0.314 pF (0.627 ns and 0.077 ns of wire) and its gate twin takes 0.44 ns
behind the buffer's sharp edge, against 0.678, 0.142 and 0.602 ns on
tree-ch3-8. But the buffer itself takes 0.507 ns, so the latest sink comes
0.12 ns later than on tree-ch3-8 at global route, and the earliest free
sinks, which pass two clock buffers where the gated ones pass a gate twin
and a gate clone, stay 0.7 ns ahead after the balance.
