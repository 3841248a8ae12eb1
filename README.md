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

Release 1.1 (commit 797de11, tag release-1.1) is the released design: the
routed layout of run route-ch3-12. Its release run gave `SIGNOFF PASS
tsavorite_rge: 30 passed` (run record release-1.1), and its hand-off views
are in `views/`. It is not signed off at the specification's targets, and
`signoff run --release` was not run: the project's clock tree report misses
clk_core skew (1.022 ns against 0.6) and the core tree's insertion from
scan_clk in shift (3.521 ns against 3.0). Both stand in `signoff/pending`
with their causes, after four attempts whose history is in runs/README.rst
(section Clock tree attempts and RTL changes). Every other target in the
table below is met.

Release 1.2 is release 1.1 with one functional change, made as an ECO on
its routed layout: each pulse of `ts_tx_epoch`, of one or more clk_ts
cycles, is one transmit epoch (interface document, section Receive time and
pairing). The patch (`eco/transmit_epoch.patch`: RTL, model and bench) is
applied by make to a copy of the sources, and `eco/transmit_epoch.tcl` adds
a scan flip-flop and a gate to release 1.1's final database. On a copy of
route-ch3-12's database (run eco-ch3-12) the ECO passes sign-off's frozen,
routing, antenna, slack and clocks checks, and its slack figures lie within
0.74 ps of release 1.1's but not all at or above them, because the router
lays the clock trunks again. ECO_STATUS Release 1.2 has not been released:
its release run (`make signoff` from an empty build folder) has not been
made, and no tag exists.

The flow's defaults build release 1.1's database again (commit fab479c set
them back from the trials' compact floorplan). Rebuilt from an empty build
folder, the synthesized, placed and tree-stage databases match route-ch3-12's
bit for bit, and the global-route database matches its DEF and guides but
not its bytes. REBUILD_STATUS

CI (`.ci/run`, which calls `make ci`) runs the landing checks in three lanes
and passed 13 of 13 in 672 s on a clean clone of commit 60fbf6d, on a
machine that other runs loaded (run record ci-time).

## Building releases

Release 1.1 builds from its tag, in a clean clone with an empty build
folder:

    git checkout release-1.1
    make signoff

Release 1.2 builds from main. `make signoff` rebuilds release 1.1's final
database, checks it against `eco/start.sha256`, runs the ECO, and then runs
the sign-off command and the project's own checks on both layouts, first
release 1.1's (`signoff/tsavorite_rge.toml`) and then the ECO's
(`signoff/tsavorite_rge_eco.toml`). Its views go to `views/release-1.2`
(`make views-eco`).

You need the machine's OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and the
`signoff` command, which is the project's sign-off; only `SIGNOFF PASS`
from it counts as signed off. The test command is `make ci`. doc/flow.rst
lists every target.

## Targets

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| clk_core 75 MHz, clk_pkt 62.5, clk_ts 40, clk_ring 25 MHz; scan_clk 20 MHz in shift | setup slack +2.014 ns (func, ss_100C_1v60, extracted; estimate where an SRAM pin is on the path); every setup, recovery, removal and pulse-width check passes in both modes at every corner (sign-off's slack check, 48 of 48) | release-1.1 (route-ch3-12) |
| Hold at ss and ff | +0.041 ns worst (sign-off's slack check, both modes at every corner) | release-1.1 (route-ch3-12) |
| Recovery and removal, clk_core, at ss and ff | recovery +7.695 and +9.139 ns (rst_n to the synchronizer's release flop, 6 stages); tree from the release flop +8.286 and +11.082 ns (7 stages); removal +0.228 and +0.113 ns (1 stage from the synchronizer) | release-1.1 (route-ch3-12) |
| Recovery and removal, clk_pkt, at ss and ff | recovery +7.270 and +8.982 ns (7 stages from rst_n); removal +0.164 and +0.110 ns (the clock monitor's synchronizer, 3 stages from rst_n), +0.739 and +0.265 ns in the domain's tree (1 stage from the synchronizer) | release-1.1 (route-ch3-12) |
| Recovery and removal, clk_ts, at ss and ff | recovery +6.834 and +8.818 ns (8 stages from rst_n); removal +0.544 and +0.231 ns (1 stage from the synchronizer) | release-1.1 (route-ch3-12) |
| Recovery and removal, clk_ring, at ss and ff | recovery +9.052 and +9.640 ns (3 stages from rst_n); removal +0.143 and +0.103 ns (the synchronizer's first flop, 3 stages from rst_n), +0.258 and +0.104 ns in the tree (1 stage from the synchronizer) | release-1.1 (route-ch3-12) |
| Utilization 45% | 45.71% on the fixed outline | release-1.1 (route-ch3-12) |
| Sustained rate 45 MS/s at three channels | 45.001 MS/s (60.0 at four channels and 75.0 at five) | bench workload, make bench-channels |
| Cell count near the planned 76,000 | 70,899 cells in the synthesized netlist (70,739 by sign-off's size check) | release-1.1 (route-ch3-12) |
| Skew 0.6 ns per domain | clk_core 1.022 ns, over; clk_pkt 0.585, clk_ts 0.384, clk_ring 0.479 ns (ss_100C_1v60, extracted) | release-1.1 (route-ch3-12) |
| Insertion 3.5 ns (clk_core), 3.0 ns (others), 3.0 ns from scan_clk in shift | func: clk_core 3.378, clk_pkt 2.546, clk_ts 2.011, clk_ring 2.288 ns; from scan_clk: core tree 3.521 ns, over, pkt 2.960, ts 2.496, ring 2.392 ns | release-1.1 (route-ch3-12) |
| Clock-pin slew 150 ps at tt (sign-off) | 134 ps worst register clock pin (sign-off's clocks check, 16 of 16) | release-1.1 (route-ch3-12) |
| Idle power 15% of full load or less | 12.91% with front-end traffic and 12.20% without (6.734 and 6.364 of 52.152 mW at tt_025C_1v80); 25.83% before the history and storage gates (route-ch3-10), 44.53% before the engine gate (route-ch3-6) | release-1.1 (route-ch3-12) |
| Static IR drop 3% per rail | 0.025% (0.445 mV) at 81.7 mW of workload power (estimate: the SRAMs' power is what their views state) | release-1.1 (route-ch3-12) |
| DRC, LVS, antennas | clean (sign-off's drc, lvs and antenna checks; the SRAMs are black boxes to DRC) | release-1.1 (route-ch3-12) |
| Coverage 90% of lines and branches, mutants | lines 98.49%, branches 98.46%; mutants 28 of 30 and 17 of 20 caught | release-1.1 (route-ch3-12) |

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
