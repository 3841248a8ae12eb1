route-ch3-6: the repair stage again on route-ch3-5's routes, whole sign-off
===========================================================================

The routed database of route-ch3-5 was taken through the repair stage again
(``make final``, 8 threads, flow at commit 08d8004): nets that stay over the
slew limit with their driver at its strongest size now get a buf_8 halfway
along them. The stage took 958 s, fill and GDS 202 s.

::

   [INFO FLW-0970] Routed layout: 82 slew and 2 capacitance violations, worst setup slack 2.002 ns, hold -0.056 ns.
   [INFO FLW-0973] Slew round 5: 2 drivers of violating nets, 0 resized; 13 violations left.
   [INFO FLW-0979] Put 2 buffers halfway along nets that stayed over the slew limit.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   [INFO FLW-0976] After hold repair: 0 slew and 0 capacitance violations, worst setup slack 2.002 ns, hold 0.080 ns.
   [INFO FLW-0972] Routing 211 changed nets again.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO ANT-0002] Found 0 net violations.

``make signoff SIGNOFF_ARGS=--record`` then ran the whole configuration (both
modes, every corner) beside the project's own checks, and wrote
runs/signoff.csv from this run::

   PASS  crossings    27 of 27 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 460 s
   FAIL  electrical   19 of 20 items passed, 622 s
           fail pending/slew/*: nothing fails under the pending row tsavorite_rge:electrical:slew/*: remove the row
   PASS  slack        48 of 48 items passed, 622 s
   PASS  clocks       16 of 16 items passed, 955 s
   PASS  routing      6 of 6 items passed, 1071 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  lvs          11 of 11 items passed, 1170 s
   PASS  power        7 of 7 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1770 s
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tsavorite_rge (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_msps=45.001 synth_cells=70860 die_area_um2=5.1152e+06 core_area_um2=4.9248e+06 cell_area_um2=7.6673e+05 wire_length_um=3.8646e+06 power_mw=79.025 period_ns=13.333 setup_slack_ns=1.9055 hold_slack_ns=0.065662 timed_endpoints=56530 exceptions=26 excepted_endpoints=4312 max_delays_ns=84.333

No pin is over the slew limit any more; electrical fails only on its
pending row, which is removed. With that row gone, the sign-off command ran
once more on the same results (``signoff run signoff/tsavorite_rge.toml``,
12 cores, compared with the record just written)::

   PASS  crossings    27 of 27 items passed, 542 s
   PASS  lvs          11 of 11 items passed, 946 s
   PASS  electrical   19 of 19 items passed, 1137 s
   PASS  slack        48 of 48 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 1255 s
   PASS  clocks       16 of 16 items passed, 1339 s
   PASS  routing      6 of 6 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1484 s
   OPEN  goals        0 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN tsavorite_rge (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The only open item is the locked throughput goal, which assumes four
channels (signoff/pending).

The project's own checks on the same layout::

   SCAN SHIFT PASS                  (eight chains, 1573 and 1574 flops)
   FOURSTATE PASS
   utilization: core 4924798 um2, utilization 45.66%   (823,003 um2 of cells with taps, 1,425,753 um2 of macros)
   idle_power: standard-cell power, full load: 49.575 mW
   idle_power: standard-cell power, all channels idle: 22.077 mW
   idle_power: idle against full load: 44.53% (limit 15%)
   IDLE POWER FAIL

.. list-table:: Clock trees at ss_100C_1v60 (make clock-tree-report)
   :header-rows: 1

   * - Tree
     - func insertion (ns)
     - func skew (ns)
     - shift insertion from scan_clk (ns)
   * - clk_core
     - 2.535 to 3.362 (limit 3.5)
     - 0.827, over 0.6
     - 2.675 to 3.502, over 3.0
   * - clk_pkt
     - 2.051 to 2.714 (limit 3.0)
     - 0.663, over 0.6
     - 2.453 to 3.115, over 3.0
   * - clk_ts
     - 1.940 to 2.282
     - 0.342
     - 2.434 to 2.776
   * - clk_ring
     - 2.113 to 2.505
     - 0.392
     - 2.193 to 2.585

At tt_025C_1v80 and ff_n40C_1v95 every tree is within 0.6 ns of skew and
its insertion limits (clk_core 0.527 and 0.404 ns). The clock tree report
and the idle power check fail; both stand in signoff/pending with their
causes.
