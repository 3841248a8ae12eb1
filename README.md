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

The picture is the routed layout of run route-ch3-13, release 1.3's layout
(met2 red, met3 green, met4 yellow; the six SRAMs are the empty rectangles
along the north and south edges). Its clock trees, one colour per domain,
are in runs/tsavorite_rge_clock_trees.png, and its placement in
runs/tsavorite_rge_placed.png.

## Status

Release 1.3 (commit 3fd9ebc, tag release-1.3) is the released design: the
transmit-epoch change as plain RTL, a disabled channel that drains the
samples it had taken, a core reset that closes the packet ports from
clk_pkt before the packet domain resets, and a core larger by 2.6% in the
same die (run record grt-ch3-13). Its layout is run route-ch3-13. Its
release run, `make signoff` from an empty build folder on a clean clone,
rebuilt that layout bit for bit and gave `SIGNOFF PASS tsavorite_rge: 30
passed`, with utilization 44.76% on the routed layout (run record
release-1.3). Its own checks pass (idle power 14.82% of full load at
ss_100C_1v60, the stop and restart report, the reset report, scan shift,
the hand-off views) except the clock tree report: clk_core skew 0.709 ns
against 0.6 and the core tree's insertion from scan_clk 3.253 ns against
3.0. Those two rows stand in `signoff/pending`, so release 1.3 is not
signed off at the specification's targets. The views in `views/` are
release 1.3's.

Main after release 1.3 adds bench cases and document changes only: the
drains at the interface's drain bound and a channel enabled again during
its drain at the end of `disable_midtraffic`, and the drain bound of 1,200 core cycles (16.0 us) for configuration
writes and the idle rules. No flow input changed, so `make signoff`
builds the same layout.

Release 1.2 (commit 31ee2d7, tag release-1.2) is release 1.1's routed
layout (run route-ch3-12) with the transmit-epoch ECO (run eco-ch3-12).
Its release run gave `SIGNOFF PASS tsavorite_rge: 30 passed` and
`SIGNOFF PASS tsavorite_rge-eco: 31 passed` (run record release-1.2). Its
clock tree report missed clk_core skew (1.022 ns) and the core tree's
insertion from scan_clk in shift (3.521 ns), and its routed utilization
is 45.71% against 45%.

## Building

`make signoff` builds the design from its sources in an empty build folder,
then runs the sign-off command on it beside the project's own checks;
`SIGNOFF_ARGS=--record` writes runs/signoff.csv. The flow runs at 12
threads (`NUM_CORES`), global routing at 4; a layout repeats bit for bit
only at the thread count that built it. Releases 1.0 to 1.3 build from
their commits in a clean clone (`git checkout 3fd9ebc` for release 1.3,
then `make signoff`); each release's run record gives its commit.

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

Release 1.2's figures come from its release run (record release-1.2), which
gave release 1.1's figures for its layout (record release-1.1), and release
1.3's from its release run (record release-1.3), which gave route-ch3-13's
figures for the same layout (record route-ch3-13). Figures that rest on the SRAMs' typical-only views are
estimates.

| Target (the specification's) | Release 1.2 | Release 1.3 |
| --- | --- | --- |
| Periods: clk_core 13.333 ns, clk_pkt 16, clk_ts 25, clk_ring 40, scan_clk 50 in shift | setup +2.014 ns (func, ss_100C_1v60); 48 of 48 slack items pass | setup +2.027 ns (func, ss_100C_1v60); 48 of 48 |
| Hold at ss and ff | +0.0407 ns worst (ff_n40C_1v95) | +0.075 ns worst (shift, ff_n40C_1v95) |
| Recovery and removal at ss and ff | worst recovery +6.834 ns (clk_ts, ss), worst removal +0.103 ns (clk_ring, ff) | worst recovery +5.474 ns (clk_pkt, ss), worst removal +0.102 ns (clk_pkt, ff) |
| Utilization 45% (routed) | 45.71%, over | 44.76% |
| Sustained rate 45 MS/s at three channels | 45.001 MS/s (60.0 at four channels, 75.0 at five) | 45.001 MS/s (60.0 at four, 75.0 at five) |
| Cell count near the planned 76,000 | 70,723 in the patched RTL's synthesis | 71,308 (sign-off's size check) |
| Skew 0.6 ns per domain | clk_core 1.022 ns, over; clk_pkt 0.585, clk_ts 0.376, clk_ring 0.479 ns | clk_core 0.709 ns, over; clk_pkt 0.583, clk_ts 0.279, clk_ring 0.422 ns |
| Insertion 3.5 ns (clk_core), 3.0 ns (others), 3.0 ns from scan_clk in shift | clk_core 3.378 ns; core tree from scan_clk 3.521 ns, over; the others pass | clk_core 3.112 ns; core tree from scan_clk 3.253 ns, over; the others pass (pkt tree 2.890 ns) |
| Clock-pin slew 150 ps at tt | 134 ps | 134 ps |
| Idle power 15% of full load or less, at ss_100C_1v60 | not measured at ss; 12.92% at tt_025C_1v80 | 14.82% with front-end traffic, 14.17% without (13.80% and 13.12% at tt) |
| Static IR drop 3% per rail | 0.025% (estimate) | 0.024% (estimate) |
| DRC, LVS, antennas | clean | clean |
| Coverage 90% of lines and branches, mutants | 98.49% and 98.46%; 28 of 30 and 17 of 20 mutants caught | 98.52% and 98.49%; 29 of 30 and 17 of 20 |
| Scan shift through every chain | chain 7 has 1,577 flops; every chain passes | chains of 1,582 (0 to 6) and 1,583 flops (7); every chain passes |
| Stop and restart: records match the model, none lost or duplicated | 259 and 89 on the ECO's netlist, 255 on the patched RTL | 261 records matched on the final netlist, 88 after a clk_pkt loss; 263 and 90 on the RTL |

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
