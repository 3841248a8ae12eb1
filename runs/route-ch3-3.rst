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

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 10"`` ran the whole configuration
on this layout beside the project's own checks (the figures in
runs/signoff.csv come from this run)::

   PASS  structure, equiv, rtl, gatesim (24 of 24, both netlists), coverage, bench, mutants
   PASS  placement, grid, macros, corners, clocks (16 of 16), constrained, sdc, exceptions, power, ir
   FAIL  crossings    reset/rst_n: stage 1 of 2 (u_clock_reset.u_pkt_monitor.u_watch_rst.meta) ... feeds scan_lockup_0_0
   FAIL  routing      opens: 12 of 78578 signal nets open: scan_clk ... net15121 ...; Min_Area on met3 (2) and met4 (6)
   FAIL  lvs, drc     gds/wires: met1 fill ... met5 fill missing; drc also m3.6 (2), m4.4a (6)
   FAIL  antenna      net14529 on met4 at u_chan[2].u_hist_tone.u_sram/din0[24] (ratio 11158.53, at most 10089.80)
   FAIL  parasitics   12 of 78578 loaded nets have no or partial parasitics
   FAIL  slack        hold/func/ff_n40C_1v95: -0.094637 ns ... 81 of 25960 endpoints miss
   FAIL  electrical   slew/func/ss_100C_1v60: 74 pins over; worst _066280_/B 1.378 ns (at most 1)
   SIGNOFF FAIL tsavorite_rge (not signed off): 20 passed

.. list-table:: Figures against route-ch3-2
   :header-rows: 1

   * - Figure
     - route-ch3-2
     - route-ch3-3
   * - setup slack, func ss (ns)
     - +2.165
     - +1.882
   * - hold slack, worst corner (ns)
     - +0.038
     - -0.111
   * - pins over the slew limit at ss
     - 161
     - 74
   * - clock-pin slew at tt (ps, limit 150)
     - 446
     - 112
   * - clk_core, ss (ns)
     - 2.556 to 3.334
     - 2.287 to 3.312
   * - core tree from scan_clk, ss (ns)
     - 3.447
     - 3.424
   * - pkt tree from scan_clk, ss (ns)
     - 3.101
     - 2.716
   * - power at the workload (mW) and static drop
     - not run
     - 78.40, 0.040% (0.73 mV)
   * - idle against full load, standard cells at tt
     - 40.9%
     - 44.1% (21.57 of 48.93 mW)
   * - utilization
     - 44.19%
     - 45.66%

The project's own checks gave: scan shift PASS through all eight chains
(1,573 or 1,574 flops each, three lockup latches), four-state run PASS, utilization 45.66%, clock tree
report FAIL (clk_core skew 1.025 ns and clk_pkt 0.660 ns against 0.6 ns,
core insertion from scan_clk 3.424 ns against 3.0 ns), idle power FAIL
(44.08%).

Most of the new failures come from the repair stage: it ran outside
incremental global routing, so its 19 new nets got no global route and
stayed open, and its reroute also left clock trunks with their double-width
rule open or below minimum area. flow/eco.tcl now repairs inside
incremental routing and stops on an unrouted net; that version has not been
run yet. The chain segment ending on a synchronizer's first stage and the
fill map are flow faults of their own, listed in signoff/pending.
