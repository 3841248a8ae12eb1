route-ch3-2: first layout to GDS and first whole sign-off run
==============================================================

The placed design of place-ch3 (core 2744.36 x 1827.84 um) was taken through
the clock tree, repair at both corners, global route with antenna repair,
detailed route, fill and GDS (``make final``, 8 threads). The tree differed
from route-ch3-1 in two ways: the core trunk is one buffer beside the test
mux at the south pins with twins that each carry a share of the root drivers,
and the balance step ran after the clocks were propagated. The whole
sign-off configuration was then run on the result (``signoff run
signoff/tsavorite_rge.toml``, 25 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - overflow 0 (met1 29.2%, met2 24.4%, met3 27.1%, met4 14.3%),
       5,240,895 um
   * - antenna repair
     - 1,547 violations at first; 5,000 diodes and 580 jumpers; 2 nets left
   * - detailed route (4,087 s)
     - 53,142, 25,971, 24,634, 3,945, 425 violations in the first passes,
       0 at the end; 1 antenna net left
   * - final
     - 498,317 instances with fill, design area 2,216,655 um2 (44.19% of the
       core, standard cells with taps plus macros)

Sign-off lines of this run (ss_100C_1v60 unless named)::

   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  electrical   slew/func/ss_100C_1v60: 161 pins over; worst u_record_build.rec_store_c[1007]$_DFFE_PP_/D 3.056 ns (at most 1)
   FAIL  clocks       slew/func/tt_025C_1v80: 446.38 ps (at most 150), u_chan[0].u_hist_tone.access_data[1]$_DFFE_PP_/CLK; 7 of 12596 pins over
   FAIL  antenna      net9340 on met4 at u_chan[2].u_hist_tone.u_sram/din0[16] (ratio 11206.53, at most 8694.44)
   FAIL  drc, lvs     gds/wires: met1 fill, which belongs on layer 36/28, ... met5 fill, which belongs on layer 59/28
   ERROR rtl, structure, crossings, equiv, power, ir
                      yosys: final.v:74622: syntax error, unexpected TOK_CONSTVAL

Worst setup slack was +2.165 ns (func, ss) and worst hold slack +0.038 ns
(ff). Port skew passed in every mode and corner (0.563 ns of 1.5 in shift).

Clock trees, read on the routed layout (``make clock-tree-report``)::

   clk_core    9942 sinks  2.556 to 3.334 ns  skew 0.778  (limit 3.5)
   clk_pkt     1324 sinks  2.251 to 2.787 ns  skew 0.536  (limit 3.0)
   scan_clk:core           2.669 to 3.447 ns              (limit 3.0)
   scan_clk:pkt            2.564 to 3.101 ns              (limit 3.0)

Causes and fixes
----------------

The netlist written from the layout did not parse, because the tree script
named gate clones after the synthesized gate's number (``081260_clone_1``),
and a Verilog name must not begin with a digit. Every check that reads the
netlist stopped there. The clone names now get a prefix.

The GDS lacked the metal fill, which the layer map had put on the drawing
layers' numbers with datatype 28. The map now uses the kit's fill layers
(36, 41, 34, 51 and 59, datatype 28).

The slew misses sit on long nets that the antenna repair rerouted with
jumpers after the flow's last repair (1.94 ns at global route on the worst
net, 3.06 ns extracted). A second repair now follows the antenna repair at
global route, the slew margin there is 50%, and a repair stage on the
extracted routed layout (``flow/eco.tcl``) mends what is left, balances the
trees on the extracted wires, and puts a buffer beside an SRAM input that the
diodes cannot protect.

The clock-pin slew miss at tt comes from one leaf whose five flops lay 360 um
apart, with 0.345 pF of routed wire against 0.09 pF estimated. Leaf groups
are now limited to 160 um of width plus height. The core skew comes from the
gated branches: 33 flops behind a gate clone at 2.03 ns reached 3.26 to 3.29
ns, because the level above the gates drove up to 0.27 pF and gave the gates
0.5 ns input slews.

Not run in this record: the bench on the final netlist (it did not parse),
power and IR drop. A copy of the layout with the clone names fixed by
script gave equiv, crossings and structure their first run (see the
sign-off configuration's crossing and scan entries), and gatesim passed
every run on both netlists but the ring run, which the testbench fixed by
dropping scan_en before scan_mode.
