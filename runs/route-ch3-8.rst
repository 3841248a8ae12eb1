route-ch3-8: the current RTL routed, with a leaf balance tried in the repair
============================================================================

``make final`` (8 threads) on the RTL with the engine's root gate and the
tree of tree-ch3-3 (root-gate twins out among their branches), from the
placement of tree-ch3-3. It is the first routed layout of the current RTL.

::

   [INFO FLW-0942] clk_core: 67 root gate twins under 35 root feeders.
   [INFO FLW-0939] Added 860 clock buffers and 1690 gate clones.
   cts: done in 197 s
   [INFO GRT-0102] Start extra iteration 15/30
   Total          2245701        540425           24.06%             0 /  0 /  0
   grt: done in 1526 s
   [INFO ANT-0002] Found 0 net violations.
   route: done in 4598 s

Global routing converged after 15 extra iterations with no overflow, where
route-ch3-7 had not converged after about 115. Detailed routing ended with
no violation and no antenna fault after its repair rounds.

Clock trees on the global routes
--------------------------------

The clock tree report on the global-route database (``RGE_SPEF=global_route``,
ss_100C_1v60) gave:

.. list-table::
   :header-rows: 1

   * - Domain
     - func min to max (skew), ns
     - from scan_clk in shift, max
   * - clk_core
     - 2.469 to 3.278 (0.809)
     - 3.417
   * - clk_pkt
     - 2.258 to 2.691 (0.434)
     - 3.080
   * - clk_ts
     - 1.638 to 1.959 (0.321)
     - 2.537
   * - clk_ring
     - 1.752 to 2.307 (0.555)
     - 2.413

The latest core sink from scan_clk sits behind a free branch buffer that the
tree stage's balance had cut to a clkbuf_8, driving 0.371 pF at a 0.96 ns
slew, and a gate clone that then took 0.71 ns::

   u_clock_reset.u_core_mux.u_mux/X (mux2_4)      0.419  50.545
   clk_trunk_core/X (clkbuf_16)                   0.543  51.088
   clk_root_core_twin_7/X (clkbuf_16)             0.457  51.545
   clk_clk_root_core_l1_10/X (clkbuf_8)   0.371 pF 0.830  52.375
   gate_066283_clone_1/GCLK (sdlclkp_4)           0.713  53.088

Leaf balance in the repair (tried, taken out)
---------------------------------------------

The repair stage was given a balance on the extracted routed wires (commits
ab33295 and bde5e5d, removed in a283255). It gave a clkbuf_16 to every clock
buffer slower than 0.45 ns and put delay cells in front of each leaf driver
whose sinks all arrived more than 0.3 ns early::

   [INFO FLW-0987] Gave clkbuf_16 to 25 clock buffers slower than 0.45 ns.
   [INFO FLW-0986] clk_core: sinks at 2.256 to 3.240 ns on the extracted wires; 1812 leaf drivers, 1039 slowed with 1067 delay cells
   [INFO FLW-0986] clk_pkt: sinks at 2.102 to 2.506 ns on the extracted wires; 325 leaf drivers, 10 slowed with 10 delay cells
   [INFO FLW-0986] clk_ring: sinks at 1.705 to 2.223 ns on the extracted wires; 147 leaf drivers, 15 slowed with 15 delay cells
   [INFO FLW-0972] Routing 1717 changed nets again.
   eco: done in 3168 s

The repair itself ended at +2.294 ns setup and +0.080 ns hold, and the reroute
with no violation. The clock tree report on the final layout (extracted,
ss_100C_1v60) showed the core tree worse:

.. list-table::
   :header-rows: 1

   * - Domain
     - before the repair, extracted
     - after the leaf balance, func (skew)
     - after, from scan_clk
   * - clk_core
     - 2.256 to 3.240 (0.984)
     - 2.704 to 4.739 (2.035)
     - 4.877
   * - clk_pkt
     - 2.102 to 2.506 (0.404)
     - 2.212 to 2.504 (0.291)
     - 2.837
   * - clk_ts
     - 1.595 to 1.899 (0.304)
     - 1.596 to 1.901 (0.305)
     - 2.428
   * - clk_ring
     - 1.705 to 2.223 (0.518)
     - 1.921 to 2.243 (0.322)
     - 2.327

The cause is the reroute of the long branch nets whose loads changed. The
branch net ``clk_clk_root_core_l1_26_net`` (757 um from the root to three
gate clones) was 0.158 pF in the route stage's extraction and 0.528 pF after
the reroute, with a 2.08 ns slew at its delay cells, which put its three
gate clones at 4.39 ns. Besides, the delay cells ran up to 0.33 ns over their
nominal delay at the input slews of the routed branches, and the bulk of the
core's leaves ended near 3.5 ns. The pkt, ts and ring trees were already
within the 0.6 ns limit before the repair, so the balance gained nothing
against the limits, and both steps were taken out. The layout was repaired
again without them.

Idle power at the tree stage
----------------------------

``scripts/idle_power.py --estimate`` on this run's tree-stage database read
18.57% of full load with front-end traffic and 17.46% without (7.132 and
6.705 of 38.405 mW at tt_025C_1v80). The tree of route-ch3-7, with the root
gates' twins at the root, read 17.05% the same way. The free part of the
core tree rose from 1.94 to 2.40 mW, because the 35 root feeders carry the
clock over long wires to the 67 twins whether or not their gates are open.

The repaired layout
-------------------

The repair stage without the balance (``make final`` again from the route
stage's database, 8 threads) took 1,303 s and changed 324 nets::

   [INFO FLW-0970] Routed layout: 108 slew and 2 capacitance violations, worst setup slack 2.294 ns, hold -0.013 ns.
   [INFO FLW-0976] After hold repair: 0 slew and 0 capacitance violations, worst setup slack 2.294 ns, hold 0.080 ns.
   [INFO FLW-0972] Routing 324 changed nets again.
   [INFO ANT-0002] Found 0 net violations.

``make views`` and ``make signoff SIGNOFF_ARGS=--record`` then ran on it at
commit aa3a5b5, with the views committed. Its figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, worst (func, ss_100C_1v60)
     - +2.271 ns
   * - hold, worst (shift and func, ff_n40C_1v95)
     - +0.025 and +0.059 ns
   * - recovery and removal, worst removal (ff_n40C_1v95)
     - +0.117 ns (clk_core), every domain passes at ss and ff
   * - clock-pin slew at tt_025C_1v80 (sign-off ``clocks``)
     - 185 ps against 150 ps, 213 of 12,606 register clock pins over: fails
   * - clock tree report, ss_100C_1v60
     - clk_core skew 0.820 ns and 3.378 ns from scan_clk: fails; every other
       domain passes
   * - idle power (tt_025C_1v80)
     - 25.89% with front-end traffic, 24.91% without: fails
   * - utilization
     - 45.69%
   * - hand-off views
     - HANDOFF PASS; views within 22 ps (inputs) and 4 ps (outputs) of the
       flat design
   * - scan shift, four-state, saturation, reset report
     - pass

The clock-pin slew fails behind leaf buffers of 12 flops that the tree
stage's balance had cut down to clkbuf_2 and clkbuf_4 (the tree builds
them as clkbuf_16), and behind branch buffers whose long wires reach their
flops directly. The balance allows a leaf slew of 0.25 ns at ss_100C_1v60
(``CLOCK_BALANCE_LEAF_SLEW``) on placement estimates, and the limit of
150 ps is at tt_025C_1v80 on the routed wires. Neither the balance nor the
clock tree report holds the tt limit. route-ch3-6 read
105 ps with the old tree. The fix is a leaf slew bound that holds the tt
limit, or a stronger size for those leaves in the repair stage, whose nets
are short.

Idle power rose from the tree stage's estimate (18.57%) to 25.89% once
routed: the free core tree took 6.46 mW against 2.40 mW estimated, and the
packet tree 3.30 mW against 1.74 mW. The root feeders' wires to the twins are
long, and run over their estimates as the other clock nets do.
