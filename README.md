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

![Routed layout](runs/tsavorite_rge_routed.png)

The picture is the routed layout of run route-ch3-6 (met2 red, met3 green,
met4 yellow; the six SRAMs are the empty rectangles along the north and
south edges).

## Status

The design is not signed off. The RTL, the reference model, the testbench,
the constraints by mode and the flow to GDS are in place, and four layouts
have had a whole sign-off run. On the latest (run route-ch3-6, fixed
outline) every check of the sign-off command passes but one: `signoff run`
(both modes, every corner) ends `SIGNOFF OPEN tsavorite_rge (not signed
off): 29 passed; open: goals`. The open goal is the locked throughput of
60 MS/s, which assumes four channels where this build has three (below). The project's own clock tree report
and idle power check fail: clk_core and clk_pkt spread 0.827 and 0.663 ns
against 0.6 ns, the core and pkt trees reach 3.502 and 3.115 ns from
scan_clk in shift against 3.0 ns, and idle power is 44.53% of full load
against 15%. Every open item stands in `signoff/pending` with its figure
and cause, and the runs' records give the details.

RTL freeze: the RTL is frozen at commit 59b3c4c. From there on, an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. The idle power check already gives one (below).

The outline is fixed from the first routed layout: core 2718.6 x 1811.52 um,
die 2759 x 1854 um (5,115,186 um2), 3:2, sized to 45% utilization.

`CHANNELS` is 3, set by the plan's sizing rule from the first synthesis
(runs/synth-ch4.rst), so the throughput goal of 60 MS/s, which assumes four
channels, stays open.

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| clk_core 75 MHz, clk_pkt 62.5, clk_ts 40, clk_ring 25 MHz; scan_clk 20 MHz in shift | setup slack +1.906 ns (func, ss, extracted); every setup, recovery, removal and pulse-width check passes in both modes at every corner | route-ch3-6 |
| Hold at ss and ff | +0.066 ns worst (shift, ff), +0.082 ns in func at ff; the slack check passes | route-ch3-6 |
| Utilization 45% | 45.66% on the fixed outline (44.19% on the trial core, from which it was sized) | route-ch3-6 |
| Sustained rate 60 MS/s (four channels) | 45.0 MS/s at three channels, the most three can take; pending | bench workload |
| Cell count near the planned 38,000 (CHANNELS 3 to 5) | 68,866 logic cells at CHANNELS = 3 (83,594 at 4) | route-ch3-6, synth-ch4 |
| Skew 0.6 ns per domain | clk_core 0.827 ns and clk_pkt 0.663 ns, over; clk_ts 0.342, clk_ring 0.392 | route-ch3-6 |
| Insertion 3.5 ns (clk_core), 3.0 ns (others), 3.0 ns from scan_clk in shift | func 3.362, 2.714, 2.282, 2.505 ns; shift: core 3.502 ns and pkt 3.115 ns, over; ts 2.776, ring 2.585 ns | route-ch3-6 |
| Clock-pin slew 150 ps at tt (sign-off) | 105 ps; the clocks check passes | route-ch3-6 |
| Port budgets and port skew | in the SDC of both modes; port skew passes | route-ch3-6 |
| Idle power 15% of full load or less | 44.53% (22.08 of 49.58 mW, standard cells at tt), over | route-ch3-6 |
| Static IR drop 3% per rail | 0.044% (0.78 mV) at 79.0 mW of workload power | route-ch3-6 |
| DRC, LVS, antennas | 0 router violations, 0 deck markers with the metal fill in the GDS, LVS clean, 0 antenna nets, 0 open nets; the drc, lvs, routing and antenna checks pass | route-ch3-6 |
| Coverage 90% of lines and branches, mutants | lines 98.45%, branches 98.43%; mutants 93.3% and 85% caught | route-ch3-6 sign-off run |

## Using it

Tools: the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, Python 3, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: everything CI runs (below) |
| `make model` | the Murphi models of the stop and restart protocol (needs `rumur`, outside CI) |
| `make bench` | builds the testbench with Verilator and runs every run of `design.json` |
| `make synth` ... `make route`, `make eco`, `make final` | the flow stages to GDS, each redone only when its inputs' content changes; `eco` repairs slew and hold on the extracted routed layout (flow/eco.tcl), `final` fills and writes the GDS with the metal fill on the kit's fill layers |
| `make balance-trial` | a trial outside the flow: delay cells in front of early clock branches on the extracted routed layout (flow/clock_balance_routed.tcl), written beside the router's database |
| `make ci-flow` | the flow through placement with the placement, floorplan and scan checks |
| `make signoff` | every stage to GDS, then `signoff run signoff/tsavorite_rge.toml` (both modes, every corner) beside the project's own checks below; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make clock-tree-report` | skew and insertion of each tree at every clock sink of the routed layout, each mode at each corner; ss_100C_1v60 is judged |
| `make utilization` | standard cells with taps, and macros, over the core of the routed layout |
| `make idle-power` | standard-cell power with every channel disabled against the workload, from gate-level runs of the final netlist (about 16 minutes) |
| `make layout-images` | the placed and routed pictures |
| `make handoff` | the views for chip integration in build/handoff (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode), each checked against the flat design; `make handoff-fault` shows that each check fails on a bad view, and `make views` copies the LEF and Liberty into views/ |

The project's own checks are the four-state Icarus run (`scripts/fourstate.py`),
the scan shift simulation through all eight chains (`scripts/scan_shift.py`),
the floorplan and scan check, the clock tree report, utilization and idle
power. Each has been seen to fail on a bad input (`--inject-x`,
`--break-chain`, `make check-floorplan-fault`, `make clock-tree-report-fault`,
`make utilization-fault`, `make idle-power-fault`). The constraints set no
slew limit on clock paths (`set_max_transition -clock_path`), so the clock
tree report holds no clock-path slew to one; sign-off's own clock-pin slew
limit applies.

`make ci` runs the model's self-tests, the four-state Icarus run and its
fault, `signoff run signoff/tsavorite_rge.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks, `signoff run --early` on
the placed database, and the scan shift simulation with its broken-chain
fault. It ends with a line `N passed, N failed`.

## Documents

- `doc/interface.rst`: ports, packets, registers, records and resets, as seen
  from outside; everything a test needs.
- `doc/plan.rst`: the design plan, with data flow, clocks, crossings, resets,
  floorplan and power grid.
- `doc/design_review.rst`: the review findings, their fixes and the runs that
  cover them.
- `doc/integration.rst`: outline, pins, supply, clocks, resets, scan and the
  hand-off views, for chip integration.
- `doc/units.rst`: the signals between the units.
- `runs/`: the run table and a record of each run that decided something.
