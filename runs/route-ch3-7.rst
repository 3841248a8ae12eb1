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
the five trunks. The router wrote no overflow table before it was stopped,
so the congested region was not read.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-ch3-6 (old RTL and tree)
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

The likely cause, not yet shown, is the tree's larger number of clock nets,
which ``MIN_CLK_ROUTING_LAYER = met3`` keeps on met3 and met4, around the
root cluster in the south opening. The old RTL with the new tree routed its
trial global route in about three minutes (tree-ch3-1), so the engine
gate's extra branch and the channel queues behind their own gates are the
other suspect. The next run should read the congestion map of one global
route that is allowed to finish, and try the new tree with the clock nets
allowed on met2.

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
