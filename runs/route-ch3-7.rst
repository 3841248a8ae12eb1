route-ch3-7: the RTL with the engine gate, stopped in global routing
====================================================================

``make final`` (8 threads) from synthesis on the RTL with the engine's root
gate and the clock tree of tree-ch3-2, first with seven core trunks and then
with five. Synthesis counted 70,883 cells, placement took 401 s and the tree
stage 207 s. Both runs were stopped in global routing because they were
not converging.

::

   [INFO FLW-0934] clk_core: 4 root gates found on clk_trunk_core_net.
   [INFO FLW-0951] Round 6, clk_core: latest sink at 3.209 ns, 1812 drivers.
   [INFO GRT-0019] Found 3046 clock nets.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_core_3_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_core_4_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_core_1_net

The seven-trunk run had 52 extra iterations after 9 minutes and had
disabled the rule on a trunk. The five-trunk run was stopped after 26
minutes and about 115 extra iterations, with the rule taken off three of
the five trunks. Its intermediate congestion reports (read in tree-ch3-2)
put about 95% of the overflow within 250 um of the core root, among the 253
branch wires of the four root gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - base-ch3 (old RTL and tree, as route-ch3-6)
     - route-ch3-7 (five trunks)
   * - clock nets at global route
     - 2,473
     - 3,046
   * - extra iterations of global route
     - 15, then done (1,589 s at 4 threads)
     - about 115 and not done after 1,560 s at 8 threads
   * - trunks with the non-default rule taken off
     - 0
     - 3 of 5

The cause is the tree's shape at the root. A root gate must drive no long
wire, so every branch buffer under a root gate stands at the root, and all
253 of their wires leave the same few hundred microns. With the old RTL the
three channel gates carried fewer branches, and its trial global route
finished in about three minutes (tree-ch3-1). Larger branch groups routed in
275 s but widened the core skew to 1.178 ns (tree-ch3-2). The fix to try
next is root-gate twins placed out towards their far branch groups, with
the trunks carrying the distance, so that the branch wires start where
their flops are.

Not run: detailed routing, repair, GDS, sign-off and every own check of the
layout on this RTL.

Idle power at the tree stage
----------------------------

The idle power check was run on this run's tree-stage database with
estimated wires (``scripts/idle_power.py --estimate``), and on the old
RTL's tree stage the same way, so the two figures compare the RTL change
alone. Neither is a sign-off figure.

.. list-table:: Standard-cell power at tt_025C_1v80, estimated wires (mW)
   :header-rows: 1

   * - Figure
     - old RTL (base-ch3, tree stage)
     - RTL with the engine gate (route-ch3-7, tree stage)
   * - full load
     - 35.750
     - 39.098
   * - idle with front-end traffic
     - 12.995 (36.35%)
     - 6.668 (17.05%)
   * - idle without traffic
     - 12.524 (35.03%)
     - 6.241 (15.96%)

::

   idle_power:   clk_core free          clock network         1.948       1.943       1.943
   idle_power:   clk_core engine        clock network         2.632       0.038       0.038
   idle_power:   clk_pkt                clock network         1.742       1.741       1.689
   idle_power: idle against full load: 17.05% (idle, the larger; limit 15%)

The engine gate removed the dispatcher's and tracking loop's idle power
(now 0.011 and 0.004 mW) and most of the core tree's. What is left is the
free core tree (1.94 mW), the pkt tree (1.74 mW, which runs whether or not
packets come), the free core flops (0.87 mW) and the ring and ts trees
(0.33 and 0.30 mW). The limit of 15% is still missed by 2.05 points. The
full-load figure rose by 3.35 mW because the new tree has more clock
buffers and gate clones.
