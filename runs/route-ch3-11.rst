route-ch3-11: the RTL with the history and storage gates, routed (repair stage not finished)
=========================================================================================

The first layout of the RTL with the history and storage gates (merged at
80beafd), on the tree of tree-ch3-6 (core twins fed from the root, pkt
twins at the root, pkt test mux at mux2_4). Synthesis to global route are
tree-ch3-6's own build at 4 threads; detailed route and the repair stage
ran at 8 threads::

   make route NUM_CORES=8
   make final NUM_CORES=8

Detailed route
--------------

The route stage ended with 0 violations and no antenna nets left, in
5378 s. The clock tree report on its database with the route stage's own
extraction (``5_2_route.spef``), ss_100C_1v60, before any repair:

.. list-table::
   :header-rows: 1

   * - Domain
     - func, insertion (skew)
     - shift, from scan_clk (skew)
   * - clk_core
     - 2.359 to 3.223 ns (0.864, over 0.6)
     - 2.501 to 3.365 ns, over 3.0
   * - clk_pkt
     - 2.158 to 2.711 ns (0.552)
     - 2.653 to 3.205 ns, over 3.0 (``u_ingress_fifo.storage[15][10]``)
   * - clk_ts
     - 1.620 to 1.927 ns (0.307)
     - 2.110 to 2.418 ns
   * - clk_ring
     - 1.827 to 2.325 ns (0.498)
     - 1.930 to 2.429 ns

The pkt tree's storage flops came 0.089 ns earlier routed than at global
route (3.294 ns), but stay over the limit: the tree for the storage gate
needs its own fix (run tree-ch3-7). The core figures are close to
route-ch3-10's (skew 0.944 ns and 3.506 ns from scan_clk there, after its
repair).

Repair stage
------------

The repair's own lines on the routed layout::

   [INFO FLW-0970] Routed layout: 108 slew and 3 capacitance violations, worst setup slack 2.117 ns, hold 0.028 ns.
   [INFO FLW-0979] Put 6 buffers halfway along nets that stayed over the slew limit.
   [INFO FLW-0980] Put 10 clock buffers in front of the flops of clock nets over 0.22 ns.
   [INFO FLW-0976] After hold repair: 0 slew and 0 capacitance violations, worst setup slack 2.029 ns, hold 0.080 ns.
   [INFO FLW-0971] Put 2 buffers beside SRAM inputs with antenna violations.
   [INFO FLW-0977] Legalized with 83475 unchanged cells locked.
   [INFO FLW-0972] Routing 271 changed nets again.

Its detailed route did not finish, in four steps, each a change to
``flow/eco_common.tcl`` that the next run of the stage used:

1. The router stopped with DRT-1231 (``Pin
   u_dispatch.g_chan\[0\].offset\[15\]$_DFFE_PN0P_/RESET_B does not have
   access point``), on a net that the repair had not touched. The stage now
   takes the wires off the nets at such pins and routes again, as the
   sign-off tool's closing notes give for an ECO on a routed block
   (commit 03ff951). The second run freed ``net10071`` and got past it.
2. It then ended all 64 iterations with 385 violations (274 shorts and
   111 metal spacings, on met1 to met4), unchanged from the 18th
   iteration. The stage now takes the wires off every signal net named in
   the violations and routes again (commit 5970257). That round (265 nets)
   ended at the same 385 from its 8th iteration.
3. If that round fails too, the stage now takes the wires off every
   signal net (78,725) and routes the whole block again on its guides
   (commit f04ae61). That round ended at the same 385 from its 10th
   iteration, and the stage stopped as it must::

      [ERROR FLW-0989] Detailed route left 385 violations after 3 rounds (.../5_eco_drc.rpt).

The same violations, between the same nets at the same places (the first
of them a met1 short between ``pkt_in_tdata[44]`` and ``net206`` at
(44.32, 605.98) um), survived a reroute of every signal net, so they do
not come from the wires that the router kept. They follow from something
the router cannot move, most likely where the repair's cells were placed;
the cause was not found in this run, and route-ch3-10's repair, with the
same script, routed clean in 8 iterations. 243 of the 385 violations
lie in the column from x = 1,200 to 1,600 um, where the core trunk and the
feeder pairs run, and the other 142 west of it, none east of it.

Result
------

No repaired database, GDS or sign-off run came from this run: idle power,
the reset report and the sign-off command did not run on it. Its routed
clock figures above are the first of this RTL. The stage's remedies stay in
the flow: each stops with an error if it cannot finish, and the next run,
route-ch3-12, used them.
