tree-ch3-5: the feed tree with its branch buffers at their clusters
===================================================================

Tree-ch3-4 put the root gate twins back at the root, each behind a feeder
(``CLOCK_ROOT_GATE_TWINS = feed``), and cut idle power on tree-stage
estimates, but its global route needed 29 extra iterations, took the
non-default rule off ``clk_trunk_core_2_net`` and needed 25 more, and the
repair after it was stopped after more than four and a half hours. This
run finds the cause in tree-ch3-4's database and changes the option. The
build keeps ``out``, whose tree is unchanged.

Cause
-----

The feeder option placed each gated branch buffer as near the root as
``CLOCK_BRANCH_LOAD`` (0.2 pF) allowed, which is the rule of the free
branches. A branch group loads at most 0.1 pF, so every group within about
465 um of the root got its buffer at the root. This rebuilt the shape that
stopped route-ch3-7: 141 gated branch wires started within 60 um of the
root, next to the 35 twins and 35 feeders, which the script had stacked in
one column beside the root gates. The figures below count, on each tree
stage's database, the clock nets with a pin inside the 120 x 120 um box
centred on the core root and a pin outside it, and the standard-cell area
in that box.

.. list-table:: At the core root, tree stage
   :header-rows: 1

   * - Figure
     - twins out (route-ch3-9)
     - feeders, tree-ch3-4
     - feeders, this run
   * - clock nets leaving the box
     - 116
     - 241
     - 91
   * - of them gated branch wires
     - 8
     - 141
     - 6
   * - cell area in the box
     - 60%
     - 80%
     - 56%

Tree-ch3-4's overflow lay at the root. Its congestion report at the tenth
extra iteration, after the rule had been taken off, listed 28 gcells over
by one, 19 of them horizontal and 17 within 120 um of the root, with the
feeder and branch nets of the gated trees among their nets. Only the trunks
carry the double-width rule, so no net with the rule leaves the root
region. The feeder and branch nets carry none. Four ruled nets run into it:
the three core trunks, which end there with 15 or 16 root drivers each, and
the scan trunk to the ts mux (``clk_trunk_scan_ts_net``), which passes
through on its way north.

The repair after global routing works on global-route parasitics and
routes every net that it changes again at once. When such a reroute leaves
overflow, the router adds the nets through the overflow region and runs its
overflow iterations again (OpenROAD pull request 3472, Grt incremental
updates). In tree-ch3-4's repair the router twice ended its overflow
iterations with overflow left, since it took the rule off two more trunks
on the way::

       25000 |     +0.5% |    1381 |     348 |           159 |     53008
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_core_net
       34000 |     +0.7% |    2190 |     421 |           222 |     44008
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_core_1_net
       67000 |     +1.4% |    5476 |     923 |           644 |     11008

It spent at least 0.24 s on each net at 4 threads, where route-ch3-9 spent
0.012 s at 8 threads and this run 0.013 s at 4 threads. The time of each
reroute was not logged, so the reroutes in the full root region are the
likely cause of the slow repair and not a measured one.

Fix
---

In ``flow/clock_tree.tcl`` the feeder option now builds the branches as the
``out`` option does: compact groups, clusters of up to four groups within
600 um, and each branch buffer as near its cluster's centre as its load
allows. One twin and one feeder serve each compact group of clusters within
the root load (0.2 pF, 16 loads), so the long wires are the feeders' and all
of them hang behind the gates. The pairs stand every ``CLOCK_FEED_PITCH``
(5.44 um, two rows) along the core trunk from one pitch below the root
downwards, those of the northernmost branches at the top and each feeder on
the side of its branches, so their wires leave over 299 um of the trunk.
The trunk shares are taken by location, as for ``out``. The ``out`` tree
built by the changed script is the same as before, instance for instance
(locations, connections and rules compared on the placement).

Built with ``make cts grt NUM_CORES=4 CLOCK_ROOT_GATE_TWINS=feed`` on the
placement of the current RTL::

   [INFO FLW-0943] u_clock_reset.u_engine_gate.u_gate: 260 gates, 76 leaf and 57 branch buffers in 15 clusters under 10 twins and feeders.
   [INFO FLW-0943] u_clock_reset.g_chan\[2\].u_gate.u_gate: 378 gates, 55 leaf and 71 branch buffers in 19 clusters under 15 twins and feeders.
   [INFO FLW-0944] clk_core: 55 root gate twins and feeders along the trunk over 299 um below the root.
   [INFO FLW-0940] clk_core: 63 root drivers under 4 trunk buffers.
   [INFO FLW-0939] Added 869 clock buffers and 1690 gate clones.
   cts: done in 222 s
   [INFO GRT-0102] Start extra iteration 16/30
   Total          2245745        537440           23.93%             0 /  0 /  0
   Took 133 seconds: global_route ...
   Took 979 seconds: repair_design -verbose -cap_margin 20 -slew_margin 50
   grt: done in 1893 s

No rule was taken off. A second build with the committed script (a
comment differs) gave a tree-stage database with the same checksum, the
same global route, and the same clock figures on it, with the repair in
912 s and the stage in 1790 s. The same trial route for all three trees (the tree
script alone on the placement, legalized, then ``global_route`` with 30
overflow iterations and the project's layer adjustments, 4 threads) gave
46 extra iterations and the rule off ``clk_trunk_core_1_net`` in 334 s for
tree-ch3-4's tree, 18 in 104 s for the ``out`` tree and 18 in 99 s for
this one.

Results
-------

Clock figures are at ss_100C_1v60. Route-ch3-9's global-route figures are
the clock tree report on its own ``5_1_grt.odb``, read the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - twins out (route-ch3-9)
     - feeders, tree-ch3-4
     - feeders, this run
   * - clk_core func, tree stage (skew)
     - 2.550 to 3.191 ns (0.641)
     - 2.522 to 3.150 ns (0.628)
     - 2.424 to 2.995 ns (0.571)
   * - scan_clk to the core tree, tree stage
     - 3.334 ns
     - 3.293 ns
     - 3.138 ns
   * - extra iterations of the flow's global route
     - 16
     - 29, then 25 more
     - 16
   * - trunk rules taken off
     - none
     - 1, and 2 more in the repair
     - none
   * - overflow after global route
     - 0
     - 0
     - 0
   * - global route
     - 143 s (8 threads)
     - 486 s (4 threads)
     - 133 s (4 threads)
   * - repair after global route
     - 928 s (8 threads)
     - stopped after 4.5 h at 67,000 of 78,008 nets
     - 979 s (4 threads)
   * - clk_core func, global route (skew)
     - 2.483 to 3.314 ns (0.832)
     - not reached
     - 2.394 to 3.257 ns (0.863)
   * - scan_clk to the core tree, global route
     - 3.454 ns
     - not reached
     - 3.396 ns
   * - full load, tree stage
     - 47.356 mW
     - 51.541 mW
     - 48.712 mW
   * - idle with front-end traffic, tree stage
     - 11.941 mW (25.22%)
     - 10.188 mW (19.77%)
     - 10.138 mW (20.81%)
   * - idle without traffic, tree stage
     - 11.494 mW (24.27%)
     - 9.742 mW (18.90%)
     - 9.692 mW (19.90%)
   * - free core clock network, idle
     - 5.720 mW
     - 4.025 mW
     - 3.940 mW

On the global routes both the latest core sink (read data of channel 0's
tone memory wrapper, beside the north row) and the earliest (a write
pointer of channel 2's prompt memory wrapper) are on the free tree, so the
spread of 0.863 ns that misses the limit lies within the free tree. From
scan_clk the pkt tree reads 3.085 ns on these estimates (3.043 ns for
route-ch3-9's tree, which routed at 2.872 ns). The func worst setup slack
after the repair is +2.228 ns (+2.502 ns for route-ch3-9 on the same
estimates). Antenna repair ended with one net, as in route-ch3-9.

The idle figures come from the idle power check in its estimate mode on
each tree stage (``scripts/idle_power.py --estimate``, tt_025C_1v80,
placement estimates with the clocks propagated), as in tree-ch3-4. Idle,
this tree draws about the same as tree-ch3-4's (10.138 against 10.188
mW). Its full load is 2.83 mW lower, because the gated trees no longer run
one long wire from the root for each branch buffer (channel 1's clock
network 4.907 mW at full load, 5.844 mW in tree-ch3-4), so the ratio reads
20.81%, 1.04 points above tree-ch3-4 and 4.41 points below route-ch3-9's
tree. The limit of 15% is missed by 5.81 points on this estimate::

   idle_power:   clk_core free          clock network         3.945       3.940       3.940
   idle_power:   clk_pkt                clock network         2.937       2.935       2.861
   idle_power: standard-cell power, full load: 48.712 mW
   idle_power: idle against full load: 20.81% (idle, the larger; limit 15%)

Not run: detailed routing and everything after it, so no extracted skew,
insertion, slew or idle figure exists for this tree, and the tt and ff
corners. The stage key of ``make cts`` is a hash of the files and does not
include ``CLOCK_ROOT_GATE_TWINS``, so a build folder that last built one
option reports the tree stage up to date for the other. This run used a
build folder of its own.
