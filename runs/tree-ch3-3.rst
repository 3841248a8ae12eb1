tree-ch3-3: root gate twins out at their branches
=================================================

The four root gates of the core (three channel gates and the engine gate)
now get twins out among their branches (``CLOCK_ROOT_GATE_TWINS = out`` in
``flow/cts.mk``; ``root`` keeps the old tree). Each root gate's branch
groups are clustered, at most four within 600 um (``CLOCK_TWIN_SPAN``), a
twin (same CLK, enable and SCE nets) stands at each cluster's centre and
its branch buffers stand beside it. Root feeders (``clk_root_core_feed_*``,
clkbuf_16 at the core root, 0.2 pF and 16 loads each) carry the clock from
the trunks to the twins. Built with ``make cts`` (8 threads) on the
placement of the current RTL, and judged with the clock tree report on a
trial route (``RGE_SPEF=trial_route``) at ss_100C_1v60::

   [INFO FLW-0941] u_clock_reset.g_chan\[2\].u_gate.u_gate: 378 gates, 55 leaf and 71 branch buffers under 19 twins out at their branches.
   [INFO FLW-0942] clk_core: 67 root gate twins under 35 root feeders.
   [INFO FLW-0940] clk_core: 43 root drivers under 3 trunk buffers.
   [INFO FLW-0951] Round 6, clk_core: latest sink at 3.191 ns, 1812 drivers.
   [INFO GRT-0102] Start extra iteration 19/30
   Total          2245701        538249           23.97%             0 /  0 /  0

About 43 clock wires now leave the core root, where 253 did before. The
trial route finished after 19 extra iterations with no overflow and no
non-default rule taken off (the trial route of tree-ch3-2's tree did not
finish). The core still misses skew, and scan_clk insertion in shift.

.. list-table:: clk_core at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Tree
     - func, tree stage (latest)
     - func, trial route (skew)
     - scan_clk to core, trial route (skew)
     - Trial route
   * - tree-ch3-2, twins at the root
     - 2.602 to 3.205 (0.603)
     - not finished
     - not finished (3.348 at the tree stage)
     - overflow rounds, not finished
   * - twins out, trunks to the twins
     - latest 3.283
     - 2.548 to 3.530 (0.982)
     - 2.668 to 3.657 (0.988)
     - finished, overflow rounds not logged
   * - twins out, root feeders (kept)
     - latest 3.191
     - 2.482 to 3.386 (0.905)
     - 2.619 to 3.430 (0.811)
     - 19 extra iterations, 0 overflow
   * - root feeders with the trunk rule
     - latest 3.191
     - failed (GRT-0116)
     - failed (GRT-0116)
     - rule taken off 3 to 6 nets, congestion left

With the kept tree the other domains stay within the limits on the trial
route: clk_pkt 0.452 ns skew, 2.990 ns from scan_clk; clk_ts 0.319 and
2.364; clk_ring 0.546 and 2.418.

In the first form the five trunks ran from the pins straight to twins
spread over the core, and their output slews rose to 0.68 to 1.06 ns (0.47
before). The root feeders bring the trunks back to the root.

The late core sinks (3.30 to 3.39 ns) sit under twins fed by a single
feeder over about 1,000 um, such as channel 0's twin 2. On the trial route
that twin's output came 0.27 ns later than the placement estimate, while
the feeder's own output came 0.04 ns earlier, so the delay comes from
resistance and slew on the long feeder wire. A free branch that the balance
had cut to a clkbuf_8 reached a 0.97 ns slew on the routes. The earliest
sinks lie near 2.48 ns and were not slowed, since the balance takes its
mark from the placement estimate (3.191 ns).

The one follow-up, giving the feeders the trunks' double width and
spacing, made things worse. Global routing took the rule off again and
ended with congestion in both modes, so it was not kept.

Not done: the clock tree report on placement estimates for these trees
(only the balance's latest sink is given), the tt and ff corners, the
flow's own global route and everything after it, and the check in the
trial route of where the second form's remaining overflow rounds happened.
Next: a repeater at the midpoint of each feeder longer than about 700 um,
or a balance mark taken from a trial route.
