# Tsavorite-RGE

Tsavorite-RGE is the ranging-tone and turnaround-delay engine of a
ground-station digitizer. It takes VITA 49-style signal-data packets on a
64-bit AXI4-Stream port, tracks up to `CHANNELS` ranging signals (three in this
build) with a carrier NCO and mixer, a PN ranging code, a ladder of ranging
tones and a shared carrier and code loop, timestamps every received code epoch
in station time, pairs it with the uplink transmit epoch, and returns an
eight-word turnaround-delay record per epoch. It is one flat block in sky130hd
(sky130_fd_sc_hd with six sky130_sram_macros), with a 75 MHz core and four
asynchronous clock domains plus scan.

<img src="runs/tsavorite_rge_routed.png" alt="Routed layout" width="480">

The picture is the routed layout of run route-ch3-12, release 1.1 (met2
red, met3 green, met4 yellow; the six SRAMs are the empty rectangles along
the north and south edges). Its clock trees, one colour per domain, are in
runs/tsavorite_rge_clock_trees.png.

## Status

Release 1.2 (commit 31ee2d7, tag release-1.2) is the released design:
release 1.1's routed layout (run route-ch3-12) with the transmit-epoch ECO
(run eco-ch3-12). Its release run gave `SIGNOFF PASS tsavorite_rge: 30
passed` and `SIGNOFF PASS tsavorite_rge-eco: 31 passed` (run record
release-1.2). It is not signed off at the specification's targets: the
project's clock tree report misses clk_core skew (1.022 ns against 0.6) and
the core tree's insertion from scan_clk in shift (3.521 ns against 3.0),
and its routed utilization is 45.71% against 45%.

Main holds the sources of release 1.3, which is not yet released: the
transmit-epoch change as plain RTL, a disabled channel that drains the
samples it had taken, a core reset that closes the packet ports from
clk_pkt before the packet domain resets, and a core larger by 2.6% in the
same die (run record grt-ch3-13). `make signoff` builds and checks this
design. Its layout, run route-ch3-13, gave `SIGNOFF PASS tsavorite_rge: 30
passed` with utilization 44.76% on the routed layout (the 45% goal
met), clk_core skew 0.709 ns and the core tree's insertion from scan_clk
3.253 ns (both still over their limits). Its idle power check, now judged
at ss_100C_1v60, and its stop and restart report could not run, because
their bench builds passed their time limit on a loaded machine; both
stand in `signoff/pending`, no release run was made and no tag set. The
views in `views/` are route-ch3-13's; release 1.2's are at its tag.

## Building

`make signoff` builds the design from its sources in an empty build folder,
then runs the sign-off command on it beside the project's own checks;
`SIGNOFF_ARGS=--record` writes runs/signoff.csv. The flow runs at 12
threads (`NUM_CORES`), global routing at 4; a layout repeats bit for bit
only at the thread count that built it. Releases 1.0 to 1.2 build from
their tags in a clean clone (`git checkout release-1.2`, then `make
signoff`).

You need the machine's OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and the
`signoff` command, which is the project's sign-off; only `SIGNOFF PASS`
from it counts as signed off. The test command is `make ci`. doc/flow.rst
lists every target.

The transmit-epoch ECO of release 1.2 (eco/: its patch, its scripts and
its sign-off configuration) is no longer part of the build, because
release 1.3 holds the change in its RTL. It runs at commit 31ee2d7 (tag
release-1.2), whose Makefile rebuilds release 1.1 and patches it; its
views are at that tag.

## Targets

Release 1.1's figures come from its release run (record release-1.1,
route-ch3-12), and release 1.2's from its own (record release-1.2), which
gave release 1.1's figures again for its layout. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target (the specification's) | Release 1.1 | Release 1.2 |
| --- | --- | --- |
| Periods: clk_core 13.333 ns, clk_pkt 16, clk_ts 25, clk_ring 40, scan_clk 50 in shift | setup +2.014 ns (func, ss_100C_1v60); 48 of 48 slack items pass | setup +2.014 ns; 48 of 48 |
| Hold at ss and ff | +0.0407 ns worst (ff_n40C_1v95) | +0.0407 ns worst (ff_n40C_1v95), every slack figure as release 1.1's |
| Recovery and removal at ss and ff | worst recovery +6.834 ns (clk_ts, ss), worst removal +0.103 ns (clk_ring, ff) | the same figures in every domain; clk_ts has 23 reset pins (22) |
| Utilization 45% | 45.71% | 45.71% |
| Sustained rate 45 MS/s at three channels | 45.001 MS/s (60.0 at four channels, 75.0 at five) | 45.001 MS/s |
| Cell count near the planned 76,000 | 70,739 cells (sign-off's size check) | 70,723 in the patched RTL's synthesis; two cells added to the layout, none moved, resized or removed; 12 nets rerouted |
| Skew 0.6 ns per domain | clk_core 1.022 ns, over; clk_pkt 0.585, clk_ts 0.384, clk_ring 0.479 ns | clk_core 1.022 ns, over; clk_ts 0.376 ns over 364 sinks (363) |
| Insertion 3.5 ns (clk_core), 3.0 ns (others), 3.0 ns from scan_clk in shift | clk_core 3.378 ns; from scan_clk the core tree 3.521 ns, over; the others pass | clk_core 3.378 ns; core tree from scan_clk 3.521 ns, over; the others pass |
| Clock-pin slew 150 ps at tt | 134 ps | 134 ps |
| Idle power 15% of full load or less | 12.91% with front-end traffic, 12.20% without | 12.92% and 12.21% |
| Static IR drop 3% per rail | 0.025% (estimate) | 0.025% (estimate) |
| DRC, LVS, antennas | clean | clean |
| Coverage 90% of lines and branches, mutants | 98.49% and 98.46%; 28 of 30 and 17 of 20 mutants caught | 98.49% and 98.46%; 28 of 30 and 17 of 20 (patched RTL) |
| Scan shift through every chain | eight chains of 1,575 and 1,576 flops | chain 7 has 1,577 flops (the new flip-flop); every chain passes |
| Stop and restart: records match the model, none lost or duplicated | 259 records matched on the final netlist, 89 after a clk_pkt loss | 259 and 89 on the ECO's netlist, 255 on the patched RTL |

## Documents

- `doc/interface.rst`: ports, packets, registers, records and resets, as seen
  from outside; everything a test needs.
- `doc/plan.rst`: the design plan, with data flow, clocks, crossings, resets,
  floorplan and power grid.
- `doc/design_review.rst`: the review findings, their fixes and the runs that
  cover them.
- `doc/stop_restart.rst`: the stop and restart report, from named runs on
  the RTL and on a netlist.
- `doc/integration.rst`: outline, pins, supply, clocks, resets, scan and the
  hand-off views, for chip integration.
- `doc/units.rst`: the signals between the units.
- `doc/flow.rst`: every make target, the project's own checks and what CI runs.
- `runs/`: the run table and a record of each run that decided something.
