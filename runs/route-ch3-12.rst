route-ch3-12: the RTL with the history and storage gates to GDS, pkt test mux at mux2_8
=====================================================================================

The layout of the RTL with the history and storage gates (merged at
80beafd), on the tree of tree-ch3-7: the core root gates' twins fed from
the root, the pkt storage gate's twins at the pkt root, and the pkt test
mux at mux2_8. Synthesis to global route are tree-ch3-7's own build at 4
threads; detailed route, the repair stage, the final stage and the hand-off
views ran at 8 threads::

   make grt NUM_CORES=4
   make route NUM_CORES=8
   make final NUM_CORES=8
   make views NUM_CORES=8

Stage times: tree 217 s, global route 1929 s, detailed route 5527 s,
repair 1666 s, final 275 s.

Detailed route and repair
-------------------------

The route stage ended with 0 violations and no antenna nets. The repair
stage's lines::

   [INFO FLW-0970] Routed layout: 77 slew and 0 capacitance violations, worst setup slack 2.063 ns, hold -0.047 ns.
   [INFO FLW-0979] Put 3 buffers halfway along nets that stayed over the slew limit.
   [INFO FLW-0980] Put 8 clock buffers in front of the flops of clock nets over 0.22 ns.
   [INFO FLW-0976] After hold repair: 0 slew and 0 capacitance violations, worst setup slack 2.063 ns, hold 0.080 ns.
   [INFO FLW-0971] Put 1 buffers beside SRAM inputs with antenna violations.
   [INFO FLW-0977] Legalized with 83527 unchanged cells locked.
   [INFO FLW-0972] Routing 270 changed nets again.

Its router went from 1,526 violations after its first iteration to 0,
and the antenna round after it from 546 to 0; no pin without an access point and
no round of the remedies that route-ch3-11 needed. The final stage found
no orphan cells and wrote the GDS with fill.

Clock trees
-----------

Clock tree report at ss_100C_1v60, on the final database with its
extraction (``6_final.spef``), and the same report on the route stage's
database and extraction before the repair:

.. list-table::
   :header-rows: 1

   * - Domain
     - func, before the repair (skew)
     - func, final (skew)
     - shift from scan_clk, final (skew)
   * - clk_core
     - 2.352 to 3.144 ns (0.791)
     - 2.357 to 3.378 ns (1.022, over 0.6)
     - 2.499 to 3.521 ns, over 3.0
   * - clk_pkt
     - 1.960 to 2.545 ns (0.585)
     - 1.961 to 2.546 ns (0.585)
     - 2.375 to 2.960 ns
   * - clk_ts
     - 1.628 to 1.931 ns (0.303)
     - 1.627 to 2.011 ns (0.384)
     - 2.112 to 2.496 ns
   * - clk_ring
     - 1.808 to 2.287 ns (0.479)
     - 1.809 to 2.288 ns (0.479)
     - 1.914 to 2.392 ns

The pkt tree now passes in both modes: its storage flops reach 2.960 ns
from ``scan_clk`` (3.205 ns on route-ch3-11's routed tree with the mux at
mux2_4, 3.028 ns at this run's global route), and its skew is 0.585 ns.

The core tree fails as before. Before the repair it spread 0.791 ns. The
repair's eight clock buffers, which bring the clock-pin slew of the flops
behind them within the limit at tt, make those flops the latest core
sinks: the latest moves from 3.144 to 3.378 ns (func) and from scan_clk
to 3.521 ns, the earliest stays at 2.357 ns. The same happened on
route-ch3-8 and route-ch3-10 (0.22 ns on eight dispatcher flops).

Release run
-----------

This layout is release 1.0. ``make views`` stopped at make handoff's shift
comparison (``scan_out[7]``, 10.7 ps against 10 ps, pending row
handoff_compare); the LEF and Liberty views were copied into ``views/``
with the views target's own command, and the LEF came out unchanged. The
sign-off run and every own check of commit 802cd7e are in run record
release-1.0: there idle power reads 12.91% of full load with front-end
traffic and 12.20% without, within 15%, and utilization 45.71%.
