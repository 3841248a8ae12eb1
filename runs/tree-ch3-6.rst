tree-ch3-6: the tree for the history and storage gates
======================================================

The RTL now carries two more root gates. ``clk_hist``
(``u_clock_reset.u_hist_gate.u_gate``) on the core root stops the six
history memory wrappers and their SRAM gates, and ``clk_pkt_store``
(``u_clock_reset.u_store_gate.u_gate``) on the pkt root stops the 16
storage words of the ingress FIFO. This run builds the tree that the plan
gives for them (section History and ingress storage gates, Clock trees) and
judges it at the tree stage, as tree-ch3-4 and tree-ch3-5 did.

Change
------

The option of tree-ch3-5 was one setting for every root gate, so the
storage gate would have got a twin and a feeder at the pkt root, a sixth
cell in front of 1,024 of the 1,154 pkt port registers (review finding
H1). ``flow/cts.mk`` now sets the option per domain, with
``CLOCK_ROOT_GATE_TWINS_CORE = feed`` and ``CLOCK_ROOT_GATE_TWINS_PKT =
root`` as the defaults. ``out`` can still be chosen for either domain and
``root`` for the core. ``flow/clock_tree.tcl`` passes each domain's value
to its root gates and uses the core's for the root feeders, the feeder
pairs along the trunk and the trunk shares. A pkt value of ``feed`` is
rejected, because the feeder pairs are placed along the core trunk. Given
``CLOCK_ROOT_GATE_TWINS_PKT=feed``, ``make cts`` stopped as it must::

   [ERROR FLW-0946] CLOCK_ROOT_GATE_TWINS_PKT is feed, not root or out.

The root gate query is unchanged (a gate of ``rge_clock_reset`` on a test
mux output or the core trunk, whose loads are no SRAM), and it now reports
the gates that it finds on every domain. The SRAM gates are found on their
macros' clock pins and placed beside them as before, and under
``clk_hist`` each gets a branch buffer of its own in the feed clusters. The
balance (``flow/clock_balance.tcl``) walks each domain from its test mux
through every buffer and gate, so the two new gated branches are slowed
against their domain's latest sink like the others, with no change.

Build
-----

Built with ``make cts NUM_CORES=4`` in a build folder of its own, from
synthesis of the current RTL. ``make synth-report`` counts 70,899 cells
and 12,690 flops (71,037 and 12,679 before the gates), and
``make check-placed check-floorplan`` passes (0 failures in func, shift and
layout, 43.40% utilization on the placement, 12,607 scan flops in 8
chains, every one of 302 clock gates with SCE on ``scan_en``). The tree
stage took 208 s::

   [INFO FLW-0934] clk_core: 5 root gates found on clk_trunk_core_net.
   [INFO FLW-0934] clk_pkt: 1 root gates found on clk_pkt_root.
   [INFO FLW-0935] Placed 6 SRAM clock gates beside the clock pins.
   [INFO FLW-0943] u_clock_reset.u_hist_gate.u_gate: 79 gates, 17 leaf and 34 branch buffers in 10 clusters under 10 twins and feeders.
   [INFO FLW-0943] u_clock_reset.u_engine_gate.u_gate: 270 gates, 76 leaf and 56 branch buffers in 14 clusters under 11 twins and feeders.
   [INFO FLW-0936] u_clock_reset.u_store_gate.u_gate: 265 gates, 0 leaf and 23 branch buffers under 6 root drivers.
   [INFO FLW-0936] clk_root_pkt: 34 gates, 22 leaf and 22 branch buffers under 2 root drivers.
   [INFO FLW-0944] clk_core: 68 root gate twins and feeders along the trunk over 370 um below the root.
   [INFO FLW-0940] clk_core: 71 root drivers under 5 trunk buffers.
   [INFO FLW-0939] Added 911 clock buffers and 1705 gate clones.
   [INFO FLW-0951] Round 6, clk_core: latest sink at 3.020 ns, 1829 drivers.
   [INFO FLW-0951] Round 6, clk_pkt: latest sink at 2.726 ns, 321 drivers.
   [INFO FLW-0952] Round 6: slowed 62 early drivers (62 delay cells so far).

Of the 34 branch buffers under the history gate, 6 lead to the SRAM gates
alone. The feeder pairs stand along 370 um of the trunk, where tree-ch3-5
had 55 pairs over 299 um.

Results
-------

Clock figures are from the clock tree report on the tree stage's database
with placement estimates, at ss_100C_1v60. The tree-ch3-5 column is the
same report on tree-ch3-5's own database, which is the RTL before the
gates. Idle figures are from ``scripts/idle_power.py --estimate`` on the
tree stage (tt_025C_1v80, clocks propagated), which labels the new
branches ``history`` and ``storage``.

.. list-table:: Tree stage, placement estimates
   :header-rows: 1

   * - Figure
     - twins out (route-ch3-9)
     - feed, tree-ch3-5
     - this run
   * - clk_core func (skew)
     - 2.550 to 3.191 ns (0.641)
     - 2.424 to 2.995 ns (0.571)
     - 2.416 to 3.020 ns (0.604)
   * - scan_clk to the core tree
     - 3.334 ns
     - 3.138 ns
     - 3.163 ns
   * - clk_pkt func (skew)
     - not measured
     - 2.164 to 2.537 ns (0.373)
     - 2.246 to 2.726 ns (0.480)
   * - scan_clk to the pkt tree
     - not measured
     - 2.596 to 2.969 ns
     - 2.739 to 3.219 ns
   * - storage flops from scan_clk
     - not measured
     - under the root buffer
     - 2.918 to 3.219 ns
   * - wrapper flops from scan_clk
     - not measured
     - on the free root
     - 2.578 to 3.152 ns (SRAM clock pins 2.689 to 2.962)
   * - full load
     - 47.356 mW
     - 48.712 mW
     - 49.040 mW
   * - idle with front-end traffic
     - 11.941 mW (25.22%)
     - 10.138 mW (20.81%)
     - 6.446 mW (13.14%)
   * - idle without traffic
     - 11.494 mW (24.27%)
     - 9.692 mW (19.90%)
     - 6.131 mW (12.50%)
   * - free core clock network, idle
     - 5.720 mW
     - 3.940 mW
     - 2.112 mW
   * - pkt clock network, idle
     - 2.935 mW
     - 2.935 mW
     - 1.234 mW (free 1.202, storage 0.032)

The idle estimate is 13.14% of full load with traffic and 12.50% without,
within 15% and just under the plan's estimate of 13.2% to 15.2%. The two
gates take 1.83 mW off the free core tree and 1.70 mW off the pkt tree::

   idle_power:   clk_core free          clock network         2.117       2.112       2.112
   idle_power:   clk_core history       clock network         1.673       0.027       0.027
   idle_power:   clk_pkt                clock network         1.202       1.202       1.194
   idle_power:   clk_pkt storage        clock network         1.633       0.032       0.013
   idle_power: standard-cell power, full load: 49.040 mW
   idle_power: idle against full load: 13.14% (idle, the larger; limit 15%)

The wrapper branch lands where the plan put it. Its latest flop reads
3.152 ns from scan_clk against the plan's 3.15 ns, inside the spread of the
channel flops (up to 3.163 ns), and it no longer holds the earliest core
sink. The core skew of 0.604 ns misses the limit by 4 ps on this estimate.
The plan already expects the six-cell core paths over 3.0 ns from scan_clk.

The pkt tree misses its budget. The plan asks for the storage flops at
2.70 ns or less from scan_clk at the tree stage, and the latest reads
3.219 ns, which is over the insertion limit of 3.0 ns already on
placement estimates. The table gives its clock path in shift with the late
derate, beside the latest storage flop of tree-ch3-5 and the plan's budget.

.. list-table:: pkt tree from scan_clk to the latest storage flop, tree stage, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Stage
     - tree-ch3-5, ``storage[3][23]``
     - this run, ``storage[4][56]``
     - plan
   * - ``scan_clk`` pin and scan trunk buffer
     - 0.636
     - 0.643
     - 0.65
   * - pkt test mux
     - 0.808
     - 0.923
     - 0.57
   * - root buffer, or storage gate twin
     - 0.423
     - 0.538
     - 0.53
   * - branch buffer at the root
     - 0.478
     - 0.475
     - 0.55
   * - synthesis gate clone
     - 0.563
     - 0.639
     - 0.55
   * - total
     - 2.910
     - 3.219
     - 2.85

The twin takes 0.538 ns, close to the plan's 0.53 ns. The test mux takes
0.115 ns more than before, which the plan did not expect. It now drives
eight loads at 0.065 pF (six storage twins and two root buffers, 0.024 pF
of it wire), where it drove four at 0.040 pF. The mux stage already read
0.808 ns at the tree stage of tree-ch3-5, against 0.566 ns on route-ch3-9's
extracted wires. The 2.70 ns target assumed that the pkt tree grows after
the tree stage. On the RTL before the gates it read 2.969 ns at the tree
stage of tree-ch3-5 and 3.043 ns at route-ch3-9's global route, and routed
at 2.872 ns. Against the same tree stage the latest pkt sink is now
0.250 ns later (2.969 to 3.219 ns). Added to route-ch3-9's routed 2.872 ns
this gives about 3.12 ns, over the limit. That projection is an estimate,
because this tree has not been routed.

The plan's remedy for a late storage flop is three branch buffers per twin.
It was tried on the same placement with a copy of the script, through the
whole tree stage at 1 thread. It gave 8 twins and 3.226 ns, no better,
because every added twin loads the mux. The change was not kept.

Global route
------------

The flow's global route was run after the tree stage with ``make grt
NUM_CORES=4``. It converged with no overflow after 17 extra iterations and
took no rule off a trunk. The repair after it took 1097 s, and the stage
took 1975 s::

   [INFO GRT-0102] Start extra iteration 17/30
   Total          2245797        548863           24.44%             0 /  0 /  0
   Took 146 seconds: global_route ...
   Took 1097 seconds: repair_design -verbose -cap_margin 20 -slew_margin 50
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO ANT-0002] Found 3 net violations.
   grt: done in 1975 s

.. list-table:: Global route, ss_100C_1v60
   :header-rows: 1

   * - Figure
     - feed, tree-ch3-5
     - this run
   * - extra iterations, overflow
     - 16, 0
     - 17, 0
   * - trunk rules taken off
     - none
     - none
   * - global route, repair after it (4 threads)
     - 133 s, 979 s
     - 146 s, 1097 s
   * - clk_core func (skew)
     - 2.394 to 3.257 ns (0.863)
     - 2.456 to 3.206 ns (0.750)
   * - scan_clk to the core tree
     - 3.396 ns
     - 3.345 ns
   * - scan_clk to the pkt tree
     - 3.085 ns
     - 3.294 ns (storage flops)
   * - func worst setup slack
     - +2.228 ns
     - +2.593 ns
   * - worst hold slack, the repair's own reading
     - +0.100 ns
     - +0.069 ns, short of the 0.1 ns margin
   * - antenna nets after repair
     - 1
     - 3

The clock figures are from the clock tree report on ``5_1_grt.odb`` with
global-route estimates. The pkt tree grew by 0.075 ns from the tree stage
to global route, so it is 0.294 ns over the limit on these estimates.

Not run
-------

Detailed routing and everything after it were not run, so no extracted
skew, insertion, slew or idle figure exists for this tree, and the three
antenna nets and the hold margin left by the repair after global route
were not followed up. The tt and ff
corners were not run, nor sign-off's clocks check (pkt port skew at ss and
ff), which finding H1 names. No fix for the pkt tree was tried beyond the
plan's remedy above. The stage key of ``make cts`` is a hash of the files,
so a build folder that last built other option values reports the tree
stage up to date. Run ``make cts`` in a fresh build folder when you change
an option on the command line.
