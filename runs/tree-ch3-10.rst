tree-ch3-10: release 1.1's tree with the fixes found since
==========================================================

The third of three trees of different structure judged at global route
(tree-ch3-8 gives the conditions). It keeps release 1.1's structure
(``CLOCK_ROOT_GATE_TWINS_CORE = feed``: root gate twins along the core
trunk at the root, each with a feeder out to its clusters of branch
buffers, so a gated flop passes six cells from the test mux and a free one
five) and adds every change that the region trees showed to be sound:

* every clock net marked as a clock net (``CLOCK_NET_MARK = 1``), so that
  the tree stage and its balance use the clock wire model throughout;
* the core test mux at ``mux2_8`` (``CLOCK_CORE_MUX_CELL``), which drives
  the trunk twins;
* the feeders on the double-width rule (``CLOCK_FEED_NDR = 1``), since the
  trunks on that rule were extracted at 0.135 fF/um against about
  0.21 fF/um for the feeders without it (tree-ch3-8, Wire model of the
  tree stage);
* gate clones within 0.028 pF (``CLOCK_GATE_LOAD``) in place of 0.035, so
  that their routed clock pins hold the slew limit with the detours seen on
  route-ch3-12 (on its route stage the gate clones' nets came out at up to
  1.69 times their placement estimate, 1.27 at the 99th percentile);
* no leaf round in the balance (``CLOCK_BALANCE_LEAF_ROUNDS = 0``), so no
  leaf driver is made smaller.

Trial at the tree stage before the run
--------------------------------------

Release 1.1's tree with only the clock nets marked (``CLOCK_NET_MARK=1``,
every other setting as in release 1.1) read 2.612 to 3.264 ns from
``scan_clk`` at the tree stage (0.652 ns of skew), against 2.559 to
3.163 ns (0.604) with the mixed wire models of tree-ch3-7: on the clock
model the balance trims a different set of branches, and the latest sink
moves by 0.1 ns.

Build
-----

From release 1.1's placement, in a build folder of its own::

   make grt NUM_CORES=4 CLOCK_NET_MARK=1 CLOCK_CORE_MUX_CELL=sky130_fd_sc_hd__mux2_8 \
     CLOCK_FEED_NDR=1 CLOCK_GATE_LOAD=0.028 CLOCK_BALANCE_LEAF_ROUNDS=0 CLOCK_GRT_NDR=off

The tree stage took 206 s::

   [INFO FLW-0944] clk_core: 79 root gate twins and feeders along the trunk over 430 um below the root.
   [INFO FLW-0940] clk_core: 82 root drivers under 6 trunk buffers.
   [INFO FLW-0939] Added 979 clock buffers and 2274 gate clones.
   [INFO FLW-0956] Marked 1137 more nets of the clock trees as clock nets.

It was built by the same working copy of the scripts as tree-ch3-8, whose
tree the committed scripts rebuilt bit for bit; this tree was not rebuilt.
The first global route kept the rule on the trunks and feeders and stopped
in the incremental routing after the repair of slew and capacitance::

   [ERROR GRT-0183] Net clk_u_clock_reset_g_chan_0_u_gate_u_gate_feed_10_net: heap underflow during 3D maze routing.

With ``CLOCK_GRT_NDR=off`` the 129 trunk and feeder nets lost their rule
for global routing and got it back after the antenna repair. Global route
then took 2,144 s with no overflow. Its repair found no setup violation,
inserted one hold buffer and left the worst hold slack at +0.064 ns.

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
     - 2.411 to 3.013 ns (0.602)
     - 2.561 to 3.163 ns (0.602)
     - 3.156, 2.538, 2.387 ns
   * - tree stage, tt_025C_1v80
     - 1.373 to 1.701 ns (0.328)
     - 1.460 to 1.788 ns (0.328)
     - 1.783, 1.429, 1.328 ns
   * - tree stage, ff_n40C_1v95
     - 0.924 to 1.155 ns (0.231)
     - 0.984 to 1.215 ns (0.231)
     - 1.225, 0.978, 0.908 ns
   * - global route, ss_100C_1v60
     - 2.379 to 3.214 ns (0.836)
     - 2.519 to 3.355 ns (0.836)
     - 3.104, 2.546, 2.431 ns
   * - global route, tt_025C_1v80
     - 1.345 to 1.804 ns (0.459)
     - 1.426 to 1.885 ns (0.459)
     - 1.751, 1.426, 1.356 ns
   * - global route, ff_n40C_1v95
     - 0.909 to 1.217 ns (0.308)
     - 0.965 to 1.273 ns (0.308)
     - 1.204, 0.969, 0.921 ns

Stages at ss_100C_1v60 in shift, tree stage (clock tree report)::

   scan_clk:core latest: u_chan\[0\].u_hist_prompt.access_data\[17\]$_DFFE_PP_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -    0.15      0.0        -      -  scan_clk
     mux2_8               0.462   0.002    0.612   0.0611      6  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.573   0.032    1.186   0.2779     16  clk_trunk_core_4
     sdlclkp_4             0.47     0.0    1.687    0.012      1  u_clock_reset_u_hist_gate_u_gate_twin_3
     clkbuf_16            0.508   0.029    2.196   0.2567      4  clk_u_clock_reset_u_hist_gate_u_gate_feed_3
     clkbuf_16            0.481   0.005    2.706      0.1      6  clk_u_clock_reset_u_hist_gate_u_gate_l1_4
     sdlclkp_4            0.452   0.001    3.163   0.0307      8  _066005_
   scan_clk:core earliest: u_core_regs.core_ack_c$_DFFE_PN0P_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -    0.15      0.0        -      -  scan_clk
     mux2_8               0.462   0.002    0.612   0.0611      6  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.525   0.024    1.139   0.2284      2  clk_trunk_core_5
     clkbuf_16            0.426   0.002    1.589   0.0676     12  clk_root_core_twin_2
     clkbuf_8             0.543   0.011    2.133   0.1571      3  clk_clk_root_core_l1b_6
     clkbuf_16            0.417   0.001     2.56   0.0385      6  clk_clk_root_core_l0_18

Stages at ss_100C_1v60 in shift, global route (clock tree report)::

   scan_clk:core latest: u_dispatch.beat\[7\]$_DFFE_PP_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.147      0.0        -      -  scan_clk
     mux2_8               0.465   0.002    0.612   0.0634      6  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.501   0.013    1.115   0.2009     16  clk_trunk_core_2
     sdlclkp_4            0.437   0.001    1.565   0.0141      1  u_clock_reset_u_engine_gate_u_gate_twin_1
     clkbuf_16             0.45   0.035    2.016    0.205      2  clk_u_clock_reset_u_engine_gate_u_gate_feed_1
     clkbuf_8             0.653   0.015    2.704   0.1751      6  clk_u_clock_reset_u_engine_gate_u_gate_l1_2
     sdlclkp_4            0.633   0.003    3.351   0.0525      2  gate_088922_clone_17
   scan_clk:core earliest: u_core_regs.perf_cycles\[16\]$_DFFE_PN0P_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.147      0.0        -      -  scan_clk
     mux2_8               0.465   0.002    0.612   0.0634      6  u_clock_reset.u_core_mux.u_mux
     clkbuf_16            0.522   0.021    1.136   0.2225      2  clk_trunk_core_5
     clkbuf_16            0.397   0.001    1.554   0.0449      8  clk_root_core_twin_1
     clkbuf_8             0.483   0.017    2.038   0.1343      6  clk_clk_root_core_l1_7
     sdlclkp_4            0.464     0.0    2.519   0.0167      4  gate_086389_clone_7

Against the conditions for detailed routing at global route: clk_core skew
0.836 ns (0.5 or less), 3.355 ns from ``scan_clk`` (2.85 or less), and the
pkt tree at 3.104 ns, over its limit of 3.0. The tree misses all three and
was not routed. The idle power estimate and the reset report were not run
on it.

The mux at ``mux2_8`` takes 0.465 ns (0.529 ns at ``mux2_4`` on
route-ch3-12's global route), and the trunk, twin and feeder take 1.436 ns
with their wires, 0.19 ns less than there, most of it in the feeder on the
double-width rule (0.485 ns against 0.664 ns). The latest sink now sits behind a branch buffer that
the balance made a ``clkbuf_8`` (0.653 ns at 0.175 pF) and a gate clone
whose net global route reads at 0.0525 pF (0.633 ns), 1.9 times its
0.028 pF bound on the tree stage: the six-cell path has no stage to spare,
and the global route's wires on the short leaf nets (14 to 26% over the
routed ones on route-ch3-12) land on its last two cells.

Three trees of different structure miss at global route
-------------------------------------------------------

.. list-table:: Core tree at global route, ss_100C_1v60
   :header-rows: 1

   * - Run
     - Structure below the core test mux
     - clk_core skew (ns)
     - ``scan_clk`` to the core tree (ns)
     - ``scan_clk`` to the pkt tree (ns)
   * - tree-ch3-7 (release 1.1)
     - trunk, twin of the root gate or root buffer at the root, feeder
       (gated only), branch buffer, leaf buffer or gate clone
     - 0.825
     - 3.335
     - 3.028
   * - tree-ch3-8
     - trunk out to a region, twin there, branch buffer, leaf buffer or
       gate clone
     - 0.716
     - 3.259
     - 3.125
   * - tree-ch3-9
     - trunk out to a region, region buffer, twin, branch buffer, leaf
       buffer or gate clone
     - 0.695
     - 3.376
     - 3.132
   * - tree-ch3-10
     - release 1.1's structure with the clock nets marked, the mux at
       ``mux2_8``, feeders on the double-width rule and gate clones within
       0.028 pF
     - 0.836
     - 3.355
     - 3.104
   * - tree-flow-ch3 (baseline)
     - release 1.1's roots, the flow's tree builder below each root driver
       and gate
     - 2.225
     - 5.021
     - 4.775
   * - condition for detailed routing
     -
     - 0.5 or less
     - 2.85 or less
     - 3.0 or less

No tree meets the conditions, and the best global-route figures
(tree-ch3-9's skew of 0.695 ns, tree-ch3-8's 3.259 ns) are 0.2 and 0.41 ns
from them. With three trees of different structure short of the
conditions, none is routed, the pending rows of core skew and shift
insertion stay open with the best figures and their cause, and release 1.1
stands. None of the options of
tree-ch3-8 to tree-ch3-10 is taken into the flow's defaults.
