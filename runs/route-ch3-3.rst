route-ch3-3: the fixed outline, with repair of the routed layout
=================================================================

The frozen RTL (commit 59b3c4c) was taken from synthesis to GDS on the
fixed outline (core 2718.6 x 1811.52 um), with the fixes from route-ch3-2:
gate clone names that Verilog accepts, metal fill on the kit's fill layers,
leaf groups of the clock tree limited to 160 um of width plus height, a 50%
slew margin at global route, and a new stage that repairs the extracted
routed layout (``flow/eco.tcl``). The flow ran at 8 threads (``make
final``).

Placement and clock tree
------------------------

Placement read 43.39% utilization on the new core, and every clock's setup
slack stayed within 5% of its period with ideal clocks (clk_core +7.345 ns).

A first tree with lighter loads per level (leaf 0.08 pF, branch 0.12 pF,
trunk level 0.18 pF, root fanout 10) was stopped after the tree step. It
needed 24 core root drivers under 11 trunk buffers, and its latest flop came
out at 3.554 ns on placement estimates, 0.39 ns later than route-ch3-2's
3.166 ns, because the test mux and the trunk then drove twice the load. The
run went on with the trunk level at 0.25 pF and root fanout 16::

   clk_root_core: 332 gates, 144 leaf, 33 branch and 109 root buffers under 7 root drivers
   clk_core: 15 root drivers under 4 trunk buffers
   Added 1783 clock buffers and 363 gate clones

On placement estimates clk_core spans 2.536 to 3.222 ns. The stage delays
at ss are 0.43 ns for the test mux, 0.56 to 0.58 ns for the trunk and for
the root drivers, 0.46 to 0.59 ns for level two, 0.39 to 0.61 ns for the
gates and branches, and 0.28 to 0.39 ns for the leaves.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - repair after the tree
     - 1,324 hold endpoints, 1,042 hold buffers
   * - global route (1,234 s)
     - 6,627 slew and 74 capacitance violations repaired (895 buffers);
       overflow 0 (met1 28.2%, met2 23.6%, met3 27.0%, met4 14.4%); 188
       diodes in the last antenna round, 1 net left
   * - detailed route (4,841 s)
     - 52,793, 27,272, 25,481 violations in the first passes, 0 at the
       end; the antenna loop went from 13 nets to 9, 5, 1 and 0 in four reroutes

Repair of the routed layout
---------------------------

The first attempts of the repair stage failed, each for a cause of its own,
and the stage was fixed and run again from the routed database:

- With the extraction in the repair's own session, the router refused 73
  kept wires as non-orthogonal (DRT-1010); the extractor reorders the
  router's wires. The extraction now runs in a session of its own.
- On global-route estimates the repair stopped on a new repeater's pin
  (GRT-0029), and once it ran on placement estimates the final report's
  grid check failed on two repeaters' supply pins (PSM-0069). Both were
  probec_p_8 cells, whose pins lie on met5: the session lacked the flow's
  dont-use list, which it now applies.

The extracted routed layout read, before the repair::

   Routed layout: 64 slew and 0 capacitance violations, worst setup slack 2.004 ns, hold -0.033 ns.

The repair then found 20 slew and 1 capacitance violations on placement
estimates (resized 14 cells, 19 buffers), no setup or hold violation, and no
antenna violation into an SRAM before rerouting. It rerouted 188 nets (1,411
violations at first, 0 after six passes) and repaired antennas in three
rounds (5, 3 and 1 nets), which left one net into an SRAM input::

   Net: net14529
     Pin:   u_chan\[2\].u_hist_tone.u_sram/din0[24] (sky130_sram_1kbyte_1rw1r_32x256_8)
         Required ratio: 10089.80 (Side area) (VIOLATED)

The stage took 1,476 s. The buffer beside an SRAM input is placed only for
violations found before the reroute, so this one, which the reroute made,
kept its long met4 wire.

Final
-----

The final layout holds 479,703 instances with fill. Standard cells with
taps and macros take 2,248,691 um2, 45.66% of the core: the tree and the
repairs added 32,036 um2 over route-ch3-2, from which the outline had been
sized to 45%. The flow's own drop analysis read 0.02% on each rail.
