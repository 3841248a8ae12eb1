tree-ch3-11: the core tree matched by kind on the compact floorplan
===================================================================

The fourth attempt at the core tree's skew and insertion limits, and the
first on a new floorplan: the compact floorplan of fp-ch3-7 (runs/
floorplan-ch3) with the core tree matched by kind (plan section Core tree
matched by kind). Every core sink passes the same cells below the test
mux: a root twin beside the mux (a twin of its root gate, or a gate held
open for the free root), a trunk buffer beside its twin that carries the
wire out to a compact group of leaf gates, and a leaf gate at its flops.
The pkt, ts and ring trees keep release 1.1's structure. The tree was
judged at the tree stage and at global route against the conditions for
detailed routing (global route at ss_100C_1v60: no overflow, clk_core skew
of 0.5 ns or less and 2.85 ns or less from ``scan_clk``, the other trees
within their limits, setup met on estimates, hold repair converging, the
idle power estimate at 15% or less, the reset report passing).

Build
-----

In a build folder of its own, from fp-ch3-7's placement::

   make grt NUM_CORES=4 CLOCK_ROOT_GATE_TWINS_CORE=matched CLOCK_NET_MARK=1 \
     CLOCK_CORE_MUX_CELL=sky130_fd_sc_hd__mux2_8 CLOCK_BALANCE_ROUNDS=3 \
     CLOCK_BALANCE_LEAF_ROUNDS=0 CLOCK_BALANCE_WINDOW=0.25 CLOCK_GRT_NDR=off

with the matched tree's other settings at their defaults in ``flow/cts.mk``
(trunks within 0.38 pF at 0.135 fF/um and 48 leaf gates, 60 um out from the
mux; root twins within 0.035 pF and three trunks; muxes within 0.07 pF and
12 twins). The tree was built by a working copy of the scripts in which the
balance did not yet take the root twins in its first rounds and the tree
stage had no ``repair_design`` after the tree; with the committed scripts,
``CLOCK_BALANCE_TRUNK_ROUNDS=0`` gives that balance, and the repair differs.
The tree stage was not rebuilt from the committed scripts. It took 150 s::

   [INFO FLW-0962] core: 1936 leaf gates (425 held open), 89 trunks, 33 root twins under 3 test muxes.
   [INFO FLW-0963] Tied 428 held-open gates to 27 tie cells.
   [INFO FLW-0939] Added 693 clock buffers and 1668 gate clones.

The balance slowed 8 and then 1 trunk buffers by one size: in most trunks
some leaf gate is within the window of the latest sink.

Results
-------

Clock tree report (``scripts/clock_tree_report.tcl``, which now walks every
test mux and checks in func mode that it found every register clock pin) on
the tree stage, placement estimates:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core func (skew)
     - scan_clk to the core tree (skew)
     - scan_clk to pkt, ts, ring (latest; skew)
   * - ss_100C_1v60
     - 2.042 to 2.551 ns (0.508)
     - 2.190 to 2.698 ns (0.508)
     - 2.735, 2.397, 2.393 ns; 0.303, 0.314, 0.426
   * - tt_025C_1v80
     - 1.117 to 1.419 ns (0.302)
     - 1.204 to 1.506 ns (0.302)
     - 1.521, 1.338, 1.324 ns
   * - ff_n40C_1v95
     - 0.745 to 0.955 ns (0.209)
     - 0.806 to 1.015 ns (0.209)
     - 1.034, 0.915, 0.905 ns

The report's check that every register clock pin was found was seen to
fail on this tree stage with a copy of the report whose walk stops at the
first mux, as the report did before::

   FAIL: clk_core: 7913 register clock pins not found behind 1 test muxes, for example u_chan[0].u_channel.base_i[0]$_DFFE_PP_/CLK, ...
   clock_tree: func ss_100C_1v60 clk_core: 2042 sinks, insertion 2.042 to 2.445 ns (limit 3.5), skew 0.402 ns (limit 0.6); ...

and it passes on route-ch3-12's tree stage (one mux).

Stages at ss_100C_1v60 in shift, tree stage::

   scan_clk:core latest: u_record_build.rec_store_c\[520\]$_DFFE_PP_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.201      0.0        -      -  scan_clk
     mux2_8               0.509   0.002     0.71   0.0708     12  u_clock_reset.u_core_mux.u_mux
     sdlclkp_4            0.504   0.001    1.216   0.0416      3  u_clock_reset.u_engine_gate.u_gate
     clkbuf_16            0.773   0.044     1.99   0.4605     24  clk_trunk_core_u_clock_reset_u_engine_gate_u_gate_2
     sdlclkp_4            0.664   0.001    2.697   0.0387      8  gate_100554_clone_1
   scan_clk:core earliest: u_clock_reset.u_ts_seq.state\[2\]$_DFF_PN0_/CLK
     cell               cell_ns wire_ns   out_ns  load_pf fanout  name
     port                     -   0.201      0.0        -      -  scan_clk
     mux2_8               0.474   0.001    0.675   0.0535      9  u_clock_reset_u_core_mux_u_mux_twin_2
     sdlclkp_4            0.472   0.001    1.149   0.0368      2  clk_root_core_twin_2
     clkbuf_16            0.583   0.025    1.733   0.2839     12  clk_trunk_core_clk_root_core_3
     sdlclkp_4            0.433     0.0     2.19   0.0041      1  clk_clk_root_core_leaf_46

The insertion from ``scan_clk`` (2.698 ns) is within the tree stage's
2.75 ns, and every stage is within the budget's figure, the trunk at the
top of it. The skew is 0.508 ns at the tree stage, over the 0.5 ns that
global route may show. All sinks now pass the same kinds, so the spread
comes from loads: trunks at 0.28 to 0.46 pF in the tree stage's model and
leaf gates from one flop (0.004 pF, 0.43 ns) to sixteen (0.039 pF behind a
heavy trunk's slow edge, 0.66 ns). A leaf gate with one flop cannot be
slowed by a smaller size (``sdlclkp_1`` is faster than ``sdlclkp_4`` at
that load), and a trunk or root twin is slowed only when all its sinks
arrive early, which few do. The pkt tree's 2.735 ns is over the 2.70 ns that
the plan holds the storage flops to at the tree stage.

Global route (5_1_grt) stopped on congestion after its 30 extra
iterations, so the tree misses the first entry condition::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            575824        171854           29.84%             2 /  0 / 335
   met2            609327        188013           30.86%             1 /  1 / 296
   met3            648171        189576           29.25%             4 /  1 / 686
   met4            413804         85240           20.60%             1 /  3 / 152
   Total          2247126        634683           28.24%             8 /  5 / 1469
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A second global route of the tree stage in a session of its own, with
congestion allowed and the trunks' rule kept, was meant to give the clock
figures on global routes anyway. It was stopped after 75 minutes: the
router took the rule off 37 trunks a few at a time (``GRT-0273 Disabled
NDR (to reduce congestion)``), each time after 30 more iterations, and
wrote no database. So no global-route clock figure exists for this tree.

The same placement had routed with no overflow at a demand of 495,641
before the tree (fp-ch3-7). The tree stage added 0.277 m of clock net
half-perimeter (against 0.162 m for release 1.1's tree on its own
placement) on met3 and met4, 187 hold buffers and the legalization of
125 tree cells near the pins (89 trunks, 33 twins, 3 muxes), and the overflow lies again at the
region's west end (581 of 1,148 gcell overflows in the column from x 600
to 800 um), where fp-ch3-8 and fp-ch3-9, with 2 to 5% less area, already
overflowed without a tree. The chosen region therefore had no routing
margin for the tree.

The tree stage also left 28 setup endpoints at up to -1.199 ns after its
repair: a ``nor2_1`` drives the enable of 14 gate clones of one pkt storage
gate (0.168 pF, 4.7 ns of slew). The committed tree stage runs
``repair_design`` before the timing repair for this.

The idle power estimate (``scripts/idle_power.py --estimate``) on the tree
stage's database, with placement parasitics, reads 11.84% of full load
with front-end traffic and 11.19% without (5.206 and 4.919 of 43.973 mW
at tt_025C_1v80), within 15%; the clock tree takes 3.227 mW of the idle
figure, since every root gate's trunks stop with it::

   idle_power:   clock tree                                  22.117       3.227       3.201
   idle_power: idle against full load: 11.84% (idle, the larger; limit 15%)
   idle_power: note: estimated parasitics, not a sign-off figure

Not run on this tree: the idle power estimate and the reset report on
global-route estimates (global route did not finish), detailed routing,
and every sign-off check.

Cause and stop
--------------

The tree misses the entry conditions at global route (overflow), and its
skew at the tree stage (0.508 ns) was already over what global route may
show. By the job's stopping rule no further tree variant was tried on this
floorplan, and release 1.1 stands. The two causes recorded: the compact
region at placement density 0.58 leaves no routing margin at its west end
for a tree, and the matched kinds leave a spread of 0.5 ns that comes from
loads (trunks 0.28 to 0.46 pF, leaf gates of one to sixteen flops), which
balancing by size alone cannot close.
