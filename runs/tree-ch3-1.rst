tree-ch3-1: two levels below each root driver, judged at the tree and at global route
=====================================================================================

The clock tree was built again on the placement of the frozen RTL (commit
5c3ef7e, the same placement as route-ch3-6's flow) and judged with the
clock tree report at the tree stage (placement estimates) and at global
route (estimates on the global routes), both at ss_100C_1v60. The old tree
was read the same way from the same placement.

Cause
-----

The old tree put six stages between the test mux and the flops, and its
gates were the slowest of them. A gate (``sdlclkp_4``) slows by about
3.2 ns/pF at ss against 1.05 ns/pF for a ``clkbuf_16``, yet each gate clone
drove up to six leaf buffers, and a level-two buffer at the root carried
the whole wire out to its gates. The walk to the latest sink of the core in
shift mode on the old tree::

   mux2_4     u_core_mux                  d0.477 load 0.038
   clkbuf_16  clk_trunk_core              d0.472 load 0.205
   clkbuf_16  clk_root_core_twin_5        d0.549 load 0.172
   clkbuf_16  clk_clk_root_core_l2_79     d0.498 load 0.205
   sdlclkp_4  gate_089140_clone_1         d0.604 load 0.055 (input slew 0.362)
   clkbuf_16  clk_gate_089140_l0_2        d0.391 load 0.067   -> 3.327 ns

The tree stage's balance could only make a free branch's buffer smaller,
and 9,022 of the core's 9,944 sinks sit behind gates.

Fix
---

- Each gate drives its flops directly. It is cloned into compact groups of
  at most 16 flops and 0.035 pF, and each clone stands at the centre of its
  flops. Free flops get a leaf buffer. So every flop passes exactly two
  levels below its root driver.
- Branch buffers carry the clock out from the root to a compact group of
  gates or of leaf buffers (never both, since a gate is about 0.2 ns slower
  than a leaf buffer). Under a root buffer a branch buffer stands as near
  the root as its load of 0.2 pF allows, so that the root twin carries the
  rest of a long wire. Under a root gate the branch buffers stay at the
  root, because the gate must drive no long wire.
- Root gates are found by query: every gate on the core mux's output whose
  instance lies in the clock and reset unit and whose loads are not an
  SRAM. Each root gate and root buffer gets twins by compact groups of its
  branch buffers.
- The balance works on every branch, gated or free, then on the leaf
  buffers and gates. A branch whose sinks all arrive more than 0.3 ns ahead
  of the domain's latest sink gets a delay cell in front when the gap is
  wide, and otherwise a smaller size.

::

   [INFO FLW-0934] clk_core: 3 root gates found on clk_trunk_core_net.
   [INFO FLW-0936] clk_root_core: 1135 gates, 150 leaf and 170 branch buffers under 19 root drivers.
   [INFO FLW-0940] clk_core: 50 root drivers under 5 trunk buffers.
   [INFO FLW-0952] Round 6: slowed 87 early drivers (42 delay cells so far).

Results
-------

.. list-table:: Clock trees at ss_100C_1v60, old tree against the new one (ns)
   :header-rows: 1

   * - Figure
     - old, tree stage
     - new, tree stage
     - old, global route
     - new, global route
   * - clk_core, func
     - 2.613 to 3.184
     - 2.466 to 2.948
     - 2.626 to 3.412
     - 2.444 to 3.086
   * - clk_core skew
     - 0.571
     - 0.481
     - 0.786
     - 0.641
   * - core tree from scan_clk
     - 3.327
     - 3.091
     - 3.552
     - 3.225
   * - clk_pkt, func (skew)
     - 2.180 to 2.744 (0.565)
     - 2.079 to 2.543 (0.464)
     - 2.212 to 2.851 (0.639)
     - 2.158 to 2.718 (0.560)
   * - pkt tree from scan_clk
     - 3.238
     - 3.037
     - 3.229
     - 3.160
   * - clk_ts skew, from scan_clk
     - 0.282, 2.771
     - 0.232, 2.486
     - 0.310, 2.835
     - 0.254, 2.520
   * - clk_ring skew, from scan_clk
     - 0.326, 2.545
     - 0.466, 2.344
     - 0.453, 2.707
     - 0.557, 2.511

The new tree is better on every figure but ring skew, and still misses the
targets at global route: core skew 0.641 ns and the core and pkt trees from
scan_clk (3.225 and 3.160 ns). The old tree's global-route figures lie
within 0.05 ns of its routed ones (route-ch3-6: 0.827 ns skew, 3.502 ns
from scan_clk), so global route is a fair judge.

Calibration and trials
----------------------

On the global routes the clock nets' wire capacitance came out 9.5% above
the placement estimate in total and 17% per net (median; 10% of the nets
under 0.96 and 10% over 1.41 times their estimate), which is most of why
the spread grows from the tree stage to global route.

These trials were judged and not kept:

- Wire taken at 0.25 fF/um in the tree's load model (the 17%): more and
  smaller groups, 78 root drivers, and the core's latest sink 0.12 ns later
  at the tree stage.
- A balance window of 0.2 ns: the pkt spread fell to 0.317 ns, but delay
  cells overshot on the core and its latest sink moved from 2.948 to
  3.165 ns.
- A second balance on a trial global route inside the tree stage: every
  resize there stopped with ``EST-0104 inconsistent parasitics state``, in
  three forms of the script, so no balance on routed clock nets was run.

The clock tree report's trial route (``RGE_SPEF=trial_route``) routes a tree
stage's database in its own session in about three minutes. On this tree
it read clk_core 2.444 to 3.077 ns against 2.444 to 3.086 ns from the
routing stage.

Not done: detailed routing and extraction of this tree, tt and ff corners,
and hold repair figures at global route.
