Runs
====

One row per run that decided something. Slack figures are at ss_100C_1v60
unless the record says otherwise; a dash means the run did not reach that
stage. Each run has its record beside this table. ``signoff.csv`` holds the sign-off figures of route-ch3-13, written by
the sign-off command (``signoff run ... --record``, as ``make signoff
SIGNOFF_ARGS=--record`` runs it); the release runs of route-ch3-12 (records
release-1.0 and release-1.1) wrote the figures before it, and later runs
are compared with it.
Trials on a copy of a routed database (eco-ch3-4, balance-ch3-3) have their
records too, as do the first run of the hand-off views (handoff-base) and
the gate-level runs that changed the netlist cell models (netlist-models),
and the views of route-ch3-12 made again with retimed clock-to-output
tables (views-ch3-12). Trees judged at the tree stage and global route
alone (tree-ch3-1 to tree-ch3-11, and the baseline tree-flow-ch3) have
records too; from tree-ch3-8 on, each record gives the clock tree report at
ss, tt and ff with the stages to the latest and earliest core sinks, and
from tree-ch3-11 on the report covers every test mux of a clock. The nine
trials of the compact floorplan, judged at placement and a trial global
route, share one record (floorplan-ch3). The time of the landing checks,
before and after they were put in lanes, is in ci-time.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-ch4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 776,600 standard cells
     - `synth-ch4 <synth-ch4.rst>`_
   * - place-ch3
     - global and detailed placement
     - +2.731 (clk_pkt), +3.653 (clk_core)
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 714,914 standard cells, 42.67%
     - `place-ch3 <place-ch3.rst>`_
   * - route-ch3-1
     - detailed route (stopped in the post-route antenna loop)
     - +1.196 (after the tree)
     - 0
     - +0.057
     - 0
     - 0 router violations; 4 antenna nets
     - not measured
     - `route-ch3-1 <route-ch3-1.rst>`_
   * - route-ch3-2
     - GDS and a whole sign-off run
     - +2.165 (func, extracted)
     - 0
     - +0.038 (ff)
     - 0
     - 0 router violations, 0 DRC deck markers; 1 antenna net; fill
       missing from the GDS
     - 2,216,655 (cells and macros), 44.19%
     - `route-ch3-2 <route-ch3-2.rst>`_
   * - route-ch3-3
     - GDS and a whole sign-off run, fixed outline
     - +1.882 (func, extracted)
     - 0
     - -0.111 (tt)
     - 0
     - 8 router and 8 deck markers (minimum area on clock trunks); 12
       open nets; 1 antenna net; fill missing from the GDS
     - 2,248,691 (cells and macros), 45.66%
     - `route-ch3-3 <route-ch3-3.rst>`_
   * - route-ch3-4
     - the repair stage again on route-ch3-3's routes, whole sign-off run
     - +1.886 (func, extracted)
     - 0
     - -0.112 (tt)
     - 0
     - 12 router and 12 deck markers (minimum area on clock trunks); 7
       open clock trunk nets; 0 antenna nets; fill missing from the GDS
     - 2,248,691 (cells and macros), 45.66%
     - `route-ch3-4 <route-ch3-4.rst>`_
   * - eco-ch3-4
     - trials of the repair stage on route-ch3-3's routes
     - +2.004 (extracted, before repair)
     - 0
     - -0.033 before, +0.080 after (repair's own reading)
     - 0
     - 7 open trunk nets with the cells locked, 2 with the rule taken
       off, 0 with the trunks routed again from nothing
     - not measured
     - `eco-ch3-4 <eco-ch3-4.rst>`_
   * - balance-ch3-3
     - trial of a clock balance on the extracted routed layout
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router violations after 37 passes
     - not measured; clk_core skew 1.138 ns (from 0.896), clk_pkt 0.383
     - `balance-ch3-3 <balance-ch3-3.rst>`_
   * - route-ch3-5
     - placement to GDS, whole sign-off run (own checks not run)
     - +1.906 (func, extracted)
     - 0
     - +0.066
     - 0
     - 0 router violations, 0 deck markers, 0 open nets, 0 antenna nets;
       3 pins over the slew limit
     - 7.667e+05 um2 of standard cells (sign-off's figure)
     - `route-ch3-5 <route-ch3-5.rst>`_
   * - route-ch3-6
     - the repair stage again on route-ch3-5's routes, whole sign-off
       run and own checks
     - +1.906 (func, extracted)
     - 0
     - +0.066
     - 0
     - 0 router violations, 0 deck markers, 0 open nets, 0 antenna nets,
       0 slew violations
     - 2,248,756 (cells and macros), 45.66%
     - `route-ch3-6 <route-ch3-6.rst>`_
   * - tree-ch3-1
     - tree and global route on route-ch3-6's placement (new tree)
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - not measured; clk_core skew 0.641 ns (from 0.786), scan_clk to
       the core tree 3.225 ns (from 3.552) at global route
     - `tree-ch3-1 <tree-ch3-1.rst>`_
   * - tree-ch3-2
     - tree stage on the RTL with the engine gate
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not measured; clk_core skew 0.603 ns, scan_clk to the core tree
       3.348 ns at the tree stage
     - `tree-ch3-2 <tree-ch3-2.rst>`_
   * - tree-ch3-3
     - tree stage and trial global route, root gate twins out at their
       branches
     - not measured
     - not measured
     - not measured
     - 0 at the trial route (19 extra iterations)
     - not run
     - not measured; clk_core skew 0.905 ns, scan_clk to the core tree
       3.430 ns on the trial route
     - `tree-ch3-3 <tree-ch3-3.rst>`_
   * - route-ch3-7
     - global route on the RTL with the engine gate, stopped (not
       converging)
     - not measured
     - not measured
     - not measured
     - not finished after about 115 extra iterations; non-default rule
       taken off 3 of 5 core trunks
     - not run
     - 70,883 cells after synthesis
     - `route-ch3-7 <route-ch3-7.rst>`_
   * - base-ch3
     - the RTL before the engine gate rebuilt to GDS (4 threads), reset
       report and hand-off views; no sign-off run
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router violations after antenna rounds
     - not measured; recovery and removal pass in every domain at ss and
       ff (worst removal +0.121 ns)
     - `base-ch3 <base-ch3.rst>`_
   * - handoff-base
     - make handoff and make handoff-fault on base-ch3's final layout
     - not measured
     - not measured
     - not measured
     - not applicable
     - not applicable
     - views within 34 ps (inputs) and 6 ps (outputs) of the flat design
     - `handoff-base <handoff-base.rst>`_
   * - netlist-models
     - gate-level runs of the synthesized netlist of the current RTL with
       the cell models' clear and preset acting from time zero
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 2,108 flops with clear or preset at their reset value when rst_n
       first rises, in 10 random starts (up to 449 not with the old models)
     - `netlist-models <netlist-models.rst>`_
   * - route-ch3-8
     - the current RTL to GDS with the tree of tree-ch3-3 (8 threads),
       make views and a whole sign-off run; a leaf balance in the repair
       was tried and taken out
     - +2.271 (func, extracted)
     - 0
     - +0.025 (shift, ff)
     - 0 (15 extra iterations)
     - 0 router violations, 0 antenna nets; DRC and LVS in the sign-off run
     - 45.69%; sign-off fails only on clock-pin slew at tt (185 ps);
       clk_core skew 0.820 ns, scan_clk to the core tree 3.378 ns, idle
       power 25.89%
     - `route-ch3-8 <route-ch3-8.rst>`_
   * - tree-ch3-4
     - tree stage and the flow's global route (not finished), root gate
       twins at the root behind feeders
     - not measured
     - not measured
     - not measured
     - 0 (25 extra iterations)
     - not run
     - not measured; on placement estimates clk_core skew 0.628 ns, scan_clk
       to the core tree 3.293 ns, idle power 19.77%
     - `tree-ch3-4 <tree-ch3-4.rst>`_
   * - route-ch3-9
     - the current RTL to GDS with the leaf slew bound at 0.17 ns (8
       threads), three repairs, make views and two whole sign-off runs
     - +2.163 (func, extracted)
     - 0
     - +0.066 (shift, ff)
     - 0 (16 extra iterations)
     - 0 router violations, 0 antenna nets; DRC and LVS in the sign-off run
     - 45.69%; sign-off fails only on the stale pending row of the clock-pin
       slew, which --only clocks then passes; clk_core skew 0.944 ns, scan_clk to the core
       tree 3.506 ns, idle power 25.83%
     - `route-ch3-9 <route-ch3-9.rst>`_
   * - tree-ch3-5
     - tree stage and the flow's global route (4 threads), root gate
       twins and feeders along the core trunk, branch buffers at their
       clusters
     - +2.228 (func, global-route estimates)
     - 0
     - +0.100 (the repair's own reading at global route)
     - 0 (16 extra iterations, no trunk rule taken off)
     - not run
     - not measured; clk_core skew 0.571 ns and scan_clk to the core tree
       3.138 ns at the tree stage, 0.863 ns and 3.396 ns at global route;
       idle power 20.81% on tree-stage estimates
     - `tree-ch3-5 <tree-ch3-5.rst>`_
   * - route-ch3-10
     - route-ch3-9's layout rebuilt from the tree stage at commit 82b7889
       (8 threads, repair on 6), make views and a whole sign-off run
     - +2.163 (func, extracted)
     - 0
     - +0.066 (shift, ff)
     - 0 (16 extra iterations)
     - 0 router violations, 0 antenna nets; DRC and LVS in the sign-off run
     - 45.69%; SIGNOFF PASS (30 passed); the same database as
       route-ch3-9; clk_core skew 0.944 ns, scan_clk to the core tree
       3.506 ns, idle power 25.83%
     - `route-ch3-10 <route-ch3-10.rst>`_
   * - tree-ch3-6
     - tree stage and the flow's global route (4 threads) on the RTL with
       the history and storage gates, feed on the core root and root on
       the pkt root
     - +2.593 (func, global-route estimates)
     - 0
     - +0.069 (the repair's own reading at global route)
     - 0 (17 extra iterations, no trunk rule taken off)
     - not run
     - not measured; idle power 13.14% on tree-stage estimates; clk_core
       skew 0.604 ns, scan_clk to the core tree 3.163 ns and to the pkt
       tree 3.219 ns at the tree stage (plan 2.70 ns for the storage
       flops), 0.750, 3.345 and 3.294 ns at global route
     - `tree-ch3-6 <tree-ch3-6.rst>`_
   * - route-ch3-11
     - tree-ch3-6's global route to detailed route (8 threads) and the
       repair stage, which did not finish
     - +2.029 (the repair's own reading before its routing)
     - 0
     - +0.080 (the repair's own reading)
     - 0
     - 0 router violations after the route stage; the repair's routing
       left 385 violations through a reroute of every signal net
     - not measured; on the route stage's extraction clk_core skew
       0.864 ns, scan_clk to the core tree 3.365 ns and to the pkt tree's
       storage flops 3.205 ns
     - `route-ch3-11 <route-ch3-11.rst>`_
   * - tree-ch3-7
     - tree stage and the flow's global route (4 threads) with the pkt
       test mux at mux2_8
     - not measured
     - 0
     - +0.085 (the repair's own reading at global route)
     - 0 (19 extra iterations, no trunk rule taken off)
     - not run
     - not measured; idle power 13.11% on tree-stage estimates; scan_clk
       to the pkt tree 3.074 ns at the tree stage and 3.028 ns at global
       route; clk_core skew 0.604 and 0.825 ns, scan_clk to the core tree
       3.163 and 3.335 ns
     - `tree-ch3-7 <tree-ch3-7.rst>`_
   * - route-ch3-12
     - tree-ch3-7's global route to GDS (route, repair, final and views at
       8 threads)
     - +2.014 (func, extracted)
     - 0
     - +0.041
     - 0 (19 extra iterations)
     - 0 router violations, 0 antenna nets; the repair's routing clean
     - 45.71%; clk_core skew 1.022 ns, scan_clk to the core tree 3.521 ns
       and to the pkt tree 2.960 ns; idle power 12.91%
     - `route-ch3-12 <route-ch3-12.rst>`_
   * - release-1.0
     - make signoff on a clean clone of commit 802cd7e (route-ch3-12)
     - +2.014 (func, extracted)
     - 0
     - +0.041
     - not applicable
     - DRC, LVS and antennas pass in the sign-off run
     - 45.71%; SIGNOFF PASS (30 passed); own checks fail on clk_core skew, scan_clk to the core tree and one view comparison; idle power 12.91% passes
     - `release-1.0 <release-1.0.rst>`_
   * - views-ch3-12
     - hand-off views of route-ch3-12 again, clock-to-output tables timed
       at each load with the port wires
     - not applicable
     - -
     - -
     - -
     - -
     - make handoff passes: clock-to-output within 0.7 ps of the flat
       design at 0.01 pF and 1.8 ps at 0.03 pF (was 10.7 ps, scan_out[7])
     - `views-ch3-12 <views-ch3-12.rst>`_
   * - release-1.1
     - make signoff on a clean clone of commit 797de11 (route-ch3-12,
       retimed views)
     - +2.014 (func, extracted)
     - 0
     - +0.041
     - not applicable
     - DRC, LVS and antennas pass in the sign-off run
     - 45.71%; SIGNOFF PASS (30 passed); make handoff passes; own checks
       fail on clk_core skew and scan_clk to the core tree; idle power
       12.91% passes
     - `release-1.1 <release-1.1.rst>`_
   * - tree-ch3-8
     - tree stage and global route (4 threads) of the core tree by regions:
       trunks from the pins to the root gate twins
     - no setup violation at global route
     - 0
     - +0.011 (the repair's own reading at global route)
     - 0 (trunk rule off for global routing; kept, the router stopped
       with GRT-0183)
     - not run
     - not measured; at global route clk_core skew 0.716 ns, scan_clk to
       the core tree 3.259 ns and to the pkt tree 3.125 ns: misses the
       conditions for detailed routing, not routed
     - `tree-ch3-8 <tree-ch3-8.rst>`_
   * - tree-ch3-9
     - tree stage and global route (4 threads) of the core tree by regions
       with a region buffer in front of the twins
     - no setup violation at global route
     - 0
     - +0.100 (the repair's own reading at global route)
     - 0
     - not run
     - not measured; at global route clk_core skew 0.695 ns, scan_clk to
       the core tree 3.376 ns and to the pkt tree 3.132 ns: misses, not
       routed
     - `tree-ch3-9 <tree-ch3-9.rst>`_
   * - tree-ch3-10
     - tree stage and global route (4 threads) of release 1.1's tree with
       the clock nets marked, the core mux at mux2_8, feeders on the
       double-width rule and gate clones within 0.028 pF
     - no setup violation at global route
     - 0
     - +0.064 (the repair's own reading at global route)
     - 0 (trunk and feeder rule off for global routing; kept, the router
       stopped with GRT-0183)
     - not run
     - not measured; at global route clk_core skew 0.836 ns, scan_clk to
       the core tree 3.355 ns and to the pkt tree 3.104 ns: misses, not
       routed; the third tree of different structure to miss, so release
       1.1 stands
     - `tree-ch3-10 <tree-ch3-10.rst>`_
   * - tree-flow-ch3
     - tree stage and global route (3 threads) of the flow's own tree
       builder below release 1.1's roots, a baseline
     - not measured
     - -
     - not measured
     - 0 (with -apply_ndr none; with the builder's rules the router
       stopped with GRT-0183)
     - not run
     - not measured; at global route clk_core skew 2.225 ns, scan_clk to
       the core tree 5.021 ns
     - `tree-flow-ch3 <tree-flow-ch3.rst>`_
   * - fp-ch3-1 to fp-ch3-9
     - placement (4 threads) and a trial global route of nine compact
       floorplans: the logic in one region at the south edge, the SRAMs
       around it
     - fp-ch3-7: +7.134 (clk_core, placed, ideal clocks)
     - 0
     - not run
     - 56 to 15,701 on eight trials; 0 on fp-ch3-7 (1.32 mm2 at density
       0.58), which became the default floorplan
     - not run
     - 1.09 to 1.32 mm2 of region; fp-ch3-7 43.40% utilization, farthest
       core sink 1,453 um from the clock pins
     - `floorplan-ch3 <floorplan-ch3.rst>`_
   * - tree-ch3-11
     - tree stage and global route (4 threads) of the core tree matched
       by kind on fp-ch3-7; global route stopped on congestion
     - -1.199 after the tree stage's repair (a pkt gate enable net)
     - -32.3 (28 endpoints)
     - +0.100 (the tree stage's repair)
     - 1,469 (global route stopped, GRT-0116)
     - not run
     - not measured; at the tree stage clk_core skew 0.508 ns, scan_clk to
       the core tree 2.698 ns and to the pkt tree 2.735 ns: misses at
       global route, not routed; the fourth attempt, so release 1.1 stands
     - `tree-ch3-11 <tree-ch3-11.rst>`_
   * - rebuild-ch3-12
     - release 1.1's final database rebuilt from the committed defaults
     - as route-ch3-12
     - as route-ch3-12
     - as route-ch3-12
     - as route-ch3-12
     - as route-ch3-12
     - 6_final.odb bit for bit (sha256 8e1dc8ad790414e4)
     - `rebuild-ch3-12 <rebuild-ch3-12.rst>`_
   * - eco-ch3-12
     - the transmit-epoch ECO on route-ch3-12's final database, six
       routing trials and sign-off runs of trials 3 and 6; trial 6, which
       keeps the clock trunks' wires, is the script's routing
     - +2.013829 (func, ss), as release 1.1
     - 0
     - +0.040653 (ff), as release 1.1 (trial 3: +0.040210)
     - -
     - 0 (sign-off's drc, routing and antenna checks)
     - 2 cells added (sdfrtp_1, and2b_4) in the places of 5 fillers; 12
       nets rerouted (trial 3: 20)
     - `eco-ch3-12 <eco-ch3-12.rst>`_
   * - release-1.2
     - ``make signoff`` from an empty build folder on commit 31ee2d7, 8
       threads, 4 h 36 min: release 1.1's database rebuilt, the ECO, both
       configurations and every own check
     - +2.013829 (func, ss), both layouts
     - 0
     - +0.040653 (ff), both layouts
     - -
     - 0 (sign-off's drc, routing and antenna checks, both layouts)
     - SIGNOFF PASS for tsavorite_rge (30) and tsavorite_rge-eco (31);
       6_final.odb 8e1dc8ad790414e4 and f49c594a68c2c4bc
     - `release-1.2 <release-1.2.rst>`_
   * - grt-ch3-13
     - the larger core (5,052,876 um2) through global route at placement
       densities 0.50, 0.45 and 0.40 (RTL with the transmit-epoch change)
     - not measured
     - -
     - not measured
     - 443 at 0.50 (stopped after 30 extra iterations); 0 at 0.45 and 0.40
     - not run
     - 44.63% after global route at 0.45, 44.77% at 0.40; 0.45 became the
       default
     - `grt-ch3-13 <grt-ch3-13.rst>`_
   * - route-ch3-13
     - release 1.3's RTL (commit 8a8e023) on the larger core to GDS, views
       and sign-off (12 threads, global route at 4)
     - +2.027 (func, extracted)
     - 0
     - +0.075 (ff)
     - 0 (15 extra iterations)
     - 0 router violations; sign-off's drc, routing and antenna checks pass
     - 44.76%; SIGNOFF PASS (30 passed, goals 3 of 3); clk_core skew 0.709
       ns, scan_clk to the core tree 3.253 ns; idle power 14.82% at ss_100C_1v60
       (13.80% at tt); stop and restart report passes
     - `route-ch3-13 <route-ch3-13.rst>`_
   * - release-1.3
     - ``make signoff`` from an empty build folder on commit 3fd9ebc, 12
       threads (global route at 4), 3 h 13 min
     - +2.027 (func, extracted), as route-ch3-13
     - 0
     - +0.075 (ff), as route-ch3-13
     - 0 (15 extra iterations)
     - 0 (sign-off's drc, routing and antenna checks)
     - SIGNOFF PASS (30 passed); route-ch3-13's 6_final.odb
       (0d1a3e5036e452e3) bit for bit; own checks as route-ch3-13's, the
       clock tree report's two core misses included
     - `release-1.3 <release-1.3.rst>`_

Clock tree attempts and RTL changes
-----------------------------------

This is the history behind the two open rows of ``signoff/pending``
(clock_skew and shift_insertion) and behind the RTL of releases 1.0 to 1.2.
Release 1.1 (commit 797de11) is the routed layout of route-ch3-12; its
clk_core skew (1.022 ns against 0.6) and the core tree's insertion from
scan_clk in shift (3.521 ns against 3.0) missed after more than three
attempts.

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
this floorplan, which is the cause recorded in ``signoff/pending``. The trees
are options of ``flow/cts.mk``, off by default; at the time, the scripts'
defaults rebuilt release 1.1's tree stage bit for bit. Finding on the way: the
placement estimates gave the clock wire model only to nets whose signal
type is CLOCK, and the nets that ``insert_buffer`` makes are signal nets, so
release 1.1's tree stage and its balance mixed the met1 and met3 wire models
(tree-ch3-8, Wire model of the tree stage); ``CLOCK_NET_MARK=1`` marks them.
A CI trial (``.ci/run`` with an empty HOME) on a clean clone of commit
04950f2, which carries these options, passed 8 of 8 in 52 minutes; the
commits after it change run records and documents only.

The fourth attempt changed the floorplan, since those records put the
cause in the floorplan and in the kinds of cells on each path. The compact
floorplan (design plan, section Floorplan) places the logic in one region
at the south edge with clk_core and scan_clk at its middle and the six
SRAMs around it (``FLOORPLAN_STYLE = compact``, an option; ``rows``, release
1.1's, is the default again). Of nine trials, fp-ch3-7 (a region of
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
clock pin that it missed (Design review, C1). For release 1.2 the flow's
defaults were set back to release 1.1's floorplan and tree stage. A CI trial (``.ci/run`` with an empty HOME) on a clean clone of commit
9f3860b, which carries the compact floorplan, its checks and the matched
tree option, passed 8 of 8 in 47 minutes; the commits after it change run
records and documents only. With the checks in three lanes on the flow
through global placement, a CI trial on a clean clone of commit b49bd9e
passed 11 of 11 in 643 s while other layout runs loaded the machine (run
record ci-time).

RTL freeze was declared at commit 59b3c4c. After it, the RTL changed twice,
each time with reasons from reports and a failing run, release 1.2
changed it once more by an ECO (run eco-ch3-12), and release 1.3 holds that
change in its RTL with two mends, each with a failing bench case:

- Commit 713e552: a root clock gate stops the dispatcher, tracking loop,
  range resolver and record builder while every channel is disabled,
  because the idle power check of route-ch3-6 read 44.53% of full load
  against 15%, and the record store is sized from ``CHANNELS``, because a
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
- Release 1.2 (eco/transmit_epoch.patch, applied by make to a copy): each
  pulse of ``ts_tx_epoch`` is one transmit epoch, because the uplink
  modulator holds the strobe for one to four clk_ts cycles and release 1.1
  took each high edge as an epoch. Specified in the interface document
  (section Receive time and pairing) before the bench cases, which were
  written before the RTL and each fail on release 1.1's RTL. The change is
  made as an ECO on route-ch3-12's final database (run eco-ch3-12).
- Release 1.3 (commits 0d68c08 and 8c32bea, merged at 0a959a4 and
  8a8e023, on the transmit-epoch change applied as plain RTL at 1d4b851):
  a disabled channel drains the samples of the packets committed before
  its disable, because a disable written just after a stream's last
  ``tlast`` discarded them without a count; and a core reset stops the
  packet and time domains from their own clocks before they reset,
  because the core reset cleared ``pkt_out_tvalid`` and ``pkt_in_tready``
  asynchronously while frame flags that survive it sampled them. Each has
  a bench case that fails on release 1.2's RTL (``disable_tail``, run at
  the end of ``disable_midtraffic``, and ``reset_race``, at the end of
  ``resets``). The changed plan was reviewed by reading (Design review,
  section Drain and core-reset stop). The RTL was laid out as route-ch3-13
  on a larger core (grt-ch3-13).
