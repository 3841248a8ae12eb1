eco-ch3-4: the repair stage on extracted wires, tried on route-ch3-4's routes
=============================================================================

The routed database of route-ch3-3 and route-ch3-4 (``5_2_route.odb``, before
any repair) and its extraction were copied to a scratch flow variant and
taken through changed versions of flow/eco.tcl (the flow's ``do-5_3_fillcell``
with the repair as its hook, 4 threads). Two checks were run on it first.

Sign-off's routing check on the routed database before the repair
(``signoff run --only routing`` on ``5_2_route.odb``) passed: no open net and
no router marker. The trunks are whole before the repair and broken after it.

A probe session read the extraction and asked the timer and the resizer::

   PROBE spef: slew 64 cap 0 setup 2.004 hold -0.033
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   PROBE after_repair_design: slew 34 cap 0 setup 2.004 hold -0.033
   [INFO RSZ-0032] Inserted 66 hold buffers.
   PROBE after_hold: slew 34 cap 0 setup 2.004 hold 0.050

The resizer's repair_design sees no extracted wires (it falls back to
wire-load models) and mended 30 of 64 slew violations; repair_timing -hold
does read the extracted delays. The worst slews are a select line of 18
mux inputs (1.29 ns), a placement buffer (1.31 ns) and dispatcher entry flops
that drive long wires with diodes (1.23 ns).

The repair was then changed: each driver of a net over the slew limit on
the extracted wires takes the next stronger cell of its function, which
keeps the net's extracted parasitics, so the timer judges the result on the
real wires; repair_design follows for the rest; hold is repaired on the
extracted delays with a 0.08 ns margin; and every unchanged cell is locked
while the new and resized ones are legalized. Its first run::

   [INFO FLW-0970] Routed layout: 64 slew and 0 capacitance violations, worst setup slack 2.004 ns, hold -0.033 ns.
   [INFO FLW-0973] Slew round 1: 8 drivers of violating nets, 8 resized; 0 violations left.
   [INFO RSZ-0038] Inserted 12 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 210 hold buffers.
   [INFO FLW-0976] After hold repair: 0 slew and 0 capacitance violations, worst setup slack 2.004 ns, hold 0.080 ns.
   [INFO FLW-0977] Legalized with 83484 unchanged cells locked.
   [INFO FLW-0972] Routing 479 changed nets again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off's routing check on its result::

   OPEN  routing      4 of 7 items passed, 362 s
         fail opens: 7 of 78781 signal nets open: scan_clk (port scan_clk on met2 at 1369.650 0.800 um does not reach clk_trunk_scan_pkt/A), clk_pkt_root (clk_root_pkt_twin_1/A on li1 at 651.143 925.845 um does not reach clk_root_pkt/A), clk_trunk_core_net (clk_trunk_core/X on li1 at 1395.800 29.290 um does not reach clk_root_core_twin_4/A) ... and 2 more
         fail rules/Min_Area/met3: 6 ...
         fail rules/Min_Area/met4: 6 ...

With no cell moved but the new and resized ones, the same seven trunk nets
open as on route-ch3-4, so the legalization was not the cause: the router,
run again on the routed layout, cuts the nets that carry the double-width
rule off a driver or load pin, though it touched none of their pins.

Second run, the rule taken off those nets while the router ran and put back
after::

   OPEN  routing      4 of 6 items passed, 358 s
         fail opens: 2 of 78781 signal nets open: clk_trunk_core_1_net (clk_trunk_core_1/X on li1 at 1408.220 30.550 um does not reach clk_root_core_twin_1/A), clk_trunk_scan_ring_net (ANTENNA_2900/DIODE on li1 at 1350.100 629.680 um does not reach clk_trunk_scan_ring/X)
         fail rules/Min_Area/met3: 1 ...

Third run, the rule kept and the trunks' wires taken off before each run of
the router, so that it routes them from nothing with their rule, as in the
route stage, where they came out whole (14 nets, 980 s for the whole stage
at 6 threads)::

   FAIL  routing      6 of 8 items passed, 240 s
         fail pending/opens: nothing fails under the pending row tsavorite_rge:routing:opens: remove the row
         fail pending/rules/*: nothing fails under the pending row tsavorite_rge:routing:rules/*: remove the row

No net is open and no router marker is left; the two failures are the
pending rows that no longer apply. The repair stage keeps this form.

Sign-off's DRC and LVS on route-ch3-4's GDS streamed again with the fill map
(``signoff run --only drc,lvs``): the GDS wires check passes in both, and the
only failures left are the trunks' opens and minimum-area markers::

   FAIL  lvs          10 of 12 items passed, 848 s
         fail opens: 7 opens: scan_clk is in 2 pieces, ...
   FAIL  drc          3 of 6 items passed, 1619 s
         fail rule/m3.6: 6 of 'm3.6 : min. m3 area : 0.240um²' at (728.18, 477.70) ...
         fail rule/m4.4a: 6 of 'm4.4a : min. m4 area : 0.240um²' at (1288.46, 935.34) ...
         note: density was not checked
