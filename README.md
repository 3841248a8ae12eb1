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

The picture is the routed layout of run route-ch3-12, release 1.1 (met2
red, met3 green, met4 yellow; the six SRAMs are the empty rectangles along
the north and south edges). Its clock trees, one colour per domain, are in
runs/tsavorite_rge_clock_trees.png.

## Status

Release 1.1 is commit 797de11: the routed layout of run route-ch3-12, the
first finished layout of the current RTL (with the history and storage
gates), with its hand-off views in views/. Its release run is `make signoff
SIGNOFF_ARGS=--record` on a clean clone of that commit, with the flow
stages taken up to date from the build cache by their keys (run record
release-1.1): `SIGNOFF PASS tsavorite_rge: 30 passed; not applicable: frozen, levels, faults, record`,
and make handoff passes. Release 1.0 (commit 802cd7e, run record
release-1.0) is the same layout; its views' clock-to-output tables left
out the delay that a load adds across the resistance of an output's own
wire, and one of them missed the comparison with the flat design
(scan_out[7] in shift, 10.7 ps against 10). Release 1.1's views are timed
again on the flat design at each load (run record views-ch3-12): within
0.7 ps at 0.01 pF and 1.8 ps at 0.03 pF. Take the views of release 1.1.

The block is not signed off at the specification's targets, and `signoff
run --release` was not run. The project's own clock tree report fails on
clk_core skew (1.022 ns against 0.6) and on the core tree's insertion from
scan_clk in shift (3.521 ns against 3.0), each after more than three
attempts. Every open item stands in `signoff/pending` with its figure,
cause and attempts. Idle power passes at 12.91% of full load (25.83%
before the history and storage gates). The pkt tree, which missed on the
tree of tree-ch3-6 (3.205 ns from scan_clk routed, route-ch3-11), passes
at 2.960 ns with its test mux at mux2_8 (tree-ch3-7). The hand-off views,
the reset report, utilization, four-state, scan shift and saturation
checks pass in the release run; so do the ladder run and the stop and
restart report (259 records matched on the final netlist, 89 after a
clk_pkt loss, none lost or duplicated). A CI trial (`.ci/run` with an
empty HOME) on a clean clone of commit 797de11 passed 8 of 8 in 57 minutes.

After release 1.1 the core tree was redesigned in three structures, each
judged at global route against the conditions for detailed routing (clk_core
skew of 0.5 ns or less, 2.85 ns or less from scan_clk, the other trees
within their limits): trunks from the pins out to root gate twins in
regions (tree-ch3-8: 0.716 ns, 3.259 ns), the same with a region buffer in
front of the twins (tree-ch3-9: 0.695 ns, 3.376 ns), and release 1.1's tree
with every fix found on the way (tree-ch3-10: 0.836 ns, 3.355 ns). All three
miss, and the pkt tree came to 3.10 to 3.13 ns on each, so none was routed
and release 1.1 stands; the flow's own tree builder, as a baseline, read
2.225 ns and 5.021 ns (tree-flow-ch3). At ss_100C_1v60 each of the five
cells that every core sink passes from scan_clk takes 0.44 to 0.82 ns on
this floorplan, which is the cause recorded in `signoff/pending`. The trees
are options of `flow/cts.mk`, off by default; at the time, the scripts'
defaults rebuilt release 1.1's tree stage bit for bit. Finding on the way: the
placement estimates gave the clock wire model only to nets whose signal
type is CLOCK, and the nets that `insert_buffer` makes are signal nets, so
release 1.1's tree stage and its balance mixed the met1 and met3 wire models
(tree-ch3-8, Wire model of the tree stage); `CLOCK_NET_MARK=1` marks them.
A CI trial (`.ci/run` with an empty HOME) on a clean clone of commit
04950f2, which carries these options, passed 8 of 8 in 52 minutes; the
commits after it change run records and documents only.

The fourth attempt changed the floorplan, since those records put the
cause in the floorplan and in the kinds of cells on each path. The compact
floorplan (design plan, section Floorplan) places the logic in one region
at the south edge with clk_core and scan_clk at its middle and the six
SRAMs around it, and it is now the flow's default (`FLOORPLAN_STYLE =
compact`; `rows` is release 1.1's). Of nine trials, fp-ch3-7 (a region of
1.32 mm2 at placement density 0.58) routes with no overflow at a trial
global route of its placement, meets placed setup (worst +7.134 ns) and
puts the farthest core sink 1,453 um from the clock pins, within the 1.5 mm
that the tree's stage budget allows; the smaller regions overflowed at
their west end (runs/floorplan-ch3). On it, a core tree whose every sink
passes the same cell kinds (mux, root twin, trunk, leaf gate; tree-ch3-11)
read 2.698 ns from scan_clk and 0.508 ns of skew at the tree stage over all
9,955 core sinks, and its global route stopped on congestion (1,469
overflow at the region's west end). It misses the conditions for detailed
routing, so by the job's stopping rule no further tree was tried, nothing
was routed, and release 1.1 stands. The review of the floorplan and tree
before these runs found that the clock tree report had walked only the
first test mux of a clock; it now walks all of them and fails on a register
clock pin that it missed (Design review, C1). Release 1.1 builds from its
tag: `git checkout release-1.1` in a clean clone, then `make signoff`; the
defaults on main build the compact floorplan, whose tree is not finished.
A CI trial (`.ci/run` with an empty HOME) on a clean clone of commit
9f3860b, which carries the compact floorplan, its checks and the matched
tree option, passed 8 of 8 in 47 minutes; the commits after it change run
records and documents only. With the checks in three lanes on the flow
through global placement, a CI trial on a clean clone of commit b49bd9e
passed 11 of 11 in 643 s while other layout runs loaded the machine (run
record ci-time).

RTL freeze was declared at commit 59b3c4c. After it, the RTL changed twice,
each time with reasons from reports and a failing run:

- Commit 713e552: a root clock gate stops the dispatcher, tracking loop,
  range resolver and record builder while every channel is disabled,
  because the idle power check of route-ch3-6 read 44.53% of full load
  against 15%, and the record store is sized from `CHANNELS`, because a
  bench built with five channels lost a record. Reviewed before its RTL
  (Design review, section Root clock gates). route-ch3-10 is this
  RTL.
- Commit 4aff87e (merged at 80beafd, after route-ch3-10): two more root
  gates, clk_hist for the six history memory wrappers with their SRAM gates
  and clk_pkt_store for the ingress FIFO's storage words, because the idle
  power check of route-ch3-10 read 25.83%. Specified in the design plan (section
  History and ingress storage gates) and the interface document, reviewed
  before its RTL (Design review, findings H1 to H8), with its bench
  cases written from the specification alone. On this RTL every bench run
  passes at three, four and five channels (make bench-channels), the model's
  self-tests pass, coverage is 98.49% of lines and 98.46% of branches, and
  28 of 30 and 17 of 20 mutants are caught (a CI trial on a clean clone of
  the merged content, commit 54cc62c). The plan's estimate for this RTL is
  13.2% to 15.2% of full load with front-end traffic. With the per-domain
  tree (feed on the core root, root on the pkt root) its tree stage reads
  13.14% with traffic and 12.50% without on placement estimates, clk_core
  skew 0.604 ns, and from scan_clk 3.163 ns to the core tree and 3.219 ns to
  the pkt tree's storage flops, over 3.0 ns (run record tree-ch3-6). With
  the pkt test mux sized to mux2_8 by the tree script (tree-ch3-7) this RTL
  was routed as route-ch3-12, releases 1.0 and 1.1.

The outline is fixed: core 2718.6 x 1811.52 um, die 2759 x 1854 um
(5,115,186 um2), 3:2, sized to 45% utilization. `CHANNELS` is 3, set by
the plan's sizing rule from the first synthesis (run record synth-ch4).

Figures that rest on the SRAMs' typical-only timing view (every setup and
hold slack through an SRAM pin, and the power of the macros) are estimates.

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
| Skew 0.6 ns per domain | clk_core 1.022 ns, over (0.791 ns before the repair stage's clock buffers; best routed 0.820 ns on route-ch3-8; best at global route after release 1.1 0.695 ns, tree-ch3-9, not routed; on the compact floorplan 0.508 ns at the tree stage, tree-ch3-11, whose global route stopped on congestion); clk_pkt 0.585, clk_ts 0.384, clk_ring 0.479 ns (ss_100C_1v60, extracted) | release-1.1 (route-ch3-12) |
| Insertion 3.5 ns (clk_core), 3.0 ns (others), 3.0 ns from scan_clk in shift | func: clk_core 3.378, clk_pkt 2.546, clk_ts 2.011, clk_ring 2.288 ns; from scan_clk: core tree 3.521 ns, over (best routed 3.378 ns on route-ch3-8; best at global route after release 1.1 3.259 ns, tree-ch3-8, not routed; on the compact floorplan 2.698 ns at the tree stage, tree-ch3-11, not routed), pkt 2.960, ts 2.496, ring 2.392 ns | release-1.1 (route-ch3-12) |
| Clock-pin slew 150 ps at tt (sign-off) | 134 ps worst register clock pin (sign-off's clocks check, 16 of 16) | release-1.1 (route-ch3-12) |
| Idle power 15% of full load or less | 12.91% with front-end traffic and 12.20% without (6.734 and 6.364 of 52.152 mW at tt_025C_1v80); 25.83% before the history and storage gates (route-ch3-10), 44.53% before the engine gate (route-ch3-6) | release-1.1 (route-ch3-12) |
| Static IR drop 3% per rail | 0.025% (0.445 mV) at 81.7 mW of workload power (estimate: the SRAMs' power is what their views state) | release-1.1 (route-ch3-12) |
| DRC, LVS, antennas | clean (sign-off's drc, lvs and antenna checks; the SRAMs are black boxes to DRC) | release-1.1 (route-ch3-12) |
| Coverage 90% of lines and branches, mutants | lines 98.49%, branches 98.46%; mutants 28 of 30 and 17 of 20 caught | release-1.1 (route-ch3-12) |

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
| `make place` with `FLOORPLAN_STYLE` and the `REGION_` settings of flow/config.mk | the compact floorplan (default, fp-ch3-7's settings) or release 1.1's rows (`FLOORPLAN_STYLE=rows`), each in a build folder of its own |
| `make cts`, `make grt` with the `CLOCK_` options of flow/cts.mk and `CLOCK_GRT_NDR` of flow/route.mk | the trial trees of tree-ch3-8 to tree-ch3-11 (`CLOCK_ROOT_GATE_TWINS_CORE=matched` for tree-ch3-11) and the baseline tree-flow-ch3, each built in a build folder of its own; the defaults build release 1.1's tree structure |
| `make balance-trial` | a trial outside the flow: delay cells in front of early clock branches on the extracted routed layout (flow/clock_balance_routed.tcl), written beside the router's database |
| `make ci-flow` | the flow through placement with the placement, floorplan and scan checks |
| `make place-gp`, `make ci-flow-gp` | the flow through global placement alone, as CI takes it, and the same checks on its database (the layout and floorplan checks on a legalized copy in `build/ci`) |
| `make signoff` | every stage to GDS, then `signoff run signoff/tsavorite_rge.toml` (both modes, every corner) beside the project's own checks below; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make clock-tree-report` | skew and insertion of each tree at every clock sink of the routed layout, each mode at each corner, with the cells from the clock pin to each tree's latest and earliest sink and their delays; ss_100C_1v60 is judged |
| `make utilization` | standard cells with taps, and macros, over the core of the routed layout |
| `make idle-power` | standard-cell power with every channel disabled against the workload, from gate-level runs of the final netlist (about 16 minutes) |
| `make cell-models` | lints the zero-delay cell models of those gate-level runs and tests every sequential cell against its Liberty function from several start states; `make cell-models-fault` must fail |
| `make layout-images` | the placed and routed pictures |
| `make reset-report` | recovery and removal at every asynchronous reset pin, per domain, at ss_100C_1v60 and ff_n40C_1v95 of the routed layout; `make reset-report-fault` times the tree stage against a 1.0 ns core clock, which must fail |
| `make clock-tree-image` | a picture of the routed clock trees, one colour per domain |
| `make saturation`, `make ladder` | the ring run that takes COUNT to 0xFFFF, and the long ladder case against the reference model, each with a `-fault` target that must fail |
| `make bench-channels` | the twelve bench runs built with four and with five channels (outside CI) |
| `make stop-restart-report` | the stop and restart runs on the RTL and the final netlist, summed for doc/stop_restart.rst; `make stop-restart-report-fault` must fail |
| `make handoff` | the views for chip integration in build/handoff (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode), each checked against the flat design; `make handoff-fault` shows that each check fails on a bad view, and `make views` copies the LEF and Liberty into views/ |

The project's own checks are the four-state Icarus run
(`scripts/fourstate.py`), the scan shift simulation through all eight chains
(`scripts/scan_shift.py`), the floorplan and scan check, the clock tree
report, the reset report, utilization, idle power and its cell model test,
the saturation and ladder runs, the stop and restart report and the checks
of the hand-off views. `make signoff` builds the views and runs every one of
them beside the sign-off command. Each has been seen to fail on a bad input
(`--inject-x`, `--break-chain`, and the targets `check-floorplan-fault`,
`clock-tree-report-fault`, `reset-report-fault`, `utilization-fault`,
`idle-power-fault`, `cell-models-fault`, `saturation-fault`, `ladder-fault`,
`stop-restart-report-fault` and `handoff-fault`). The constraints set no
slew limit on clock paths (`set_max_transition -clock_path`), so the clock
tree report holds no clock-path slew to one; sign-off's own clock-pin slew
limit applies.

The own checks that read `design.json` also run on a second design, such as
an ECO's patched copy of the sources and its layout, beside the main run.
Each takes the design file and a work folder of its own. The defaults, in
parentheses below, are those of the main design. A design file and the paths in it are
taken from the project root, and the SRAM models from the `models/` folder
beside the bench files. Each script names the design file and the database
that it used in its output. It fails when the design file, or a file that
the design file names, is missing, and when another run holds its work
folder.

| Script | Design file | Work folder | Layout |
| --- | --- | --- | --- |
| `scripts/fourstate.py` | `--design` (design.json) | `--out` (build/checks/fourstate) | none, it simulates the RTL |
| `scripts/scan_shift.py` | `--design` (design.json) | `--out` (build/checks/scan) | `--odb` or `--netlist` (the flow's newest placed database) |
| `scripts/idle_power.py` | `--design` (design.json) | `--out` (build/checks/idle_power) | `--db` and `--spef` (the flow's 6_final.odb and the SPEF beside it) |
| `scripts/stop_restart_report.py` | `--design` (design.json) | `--out` (build/stop_restart) and `--bench-out` (rtl/bench in it) | `--db` or `--netlist` (the flow's 6_final.odb), with `--label` |
| `scripts/run_bench.sh` | its argument (design.json) | `RGE_BENCH_OUT` (build/bench) | none, it simulates the RTL |

`make ci` runs the landing checks in three lanes side by side, each on its
own share of the CI machine's 15 cores. The function lane runs `signoff run
signoff/tsavorite_rge.toml --only lock,design,bench,coverage,mutants -j 8`.
The flow lane takes synthesis, floorplan and global placement (`make
place-gp`, 4 cores) and then checks that database: the placed checks of each
mode, `signoff run --early`, and the scan shift simulation with its
broken-chain fault. The layout and floorplan checks need every cell on a
row, so they read a copy that detailed placement alone has legalized (`make
ci-flow-gp`). The RTL lane runs the model's self-tests and the four-state
Icarus run with its fault, and keeps 3 cores for the ECO bench. Each step
prints its verdict and time as it ends, and each lane's log is kept in
`build/ci`. The run ends with a table of the steps and a line `N passed, N
failed`, and it fails when any step fails or leaves no verdict. Run record
ci-time gives the time of each step.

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
- `runs/`: the run table and a record of each run that decided something.
