route-ch3-5: placement to GDS again, with the scan, repair and fill changes
==========================================================================

``make final`` (8 threads) from placement on the fixed outline, with three
changes against route-ch3-4:

- the scan stitching keeps every synchronizer's first stage off the end of
  each chain segment, not only off each chain's end (route-ch3-3 ended a
  segment before a lockup latch on a reset synchronizer's first stage);
- the repair stage works on the extracted wires: drivers of nets over the
  slew limit take the next stronger cell, hold is repaired on the extracted
  delays with a 0.08 ns margin, the unchanged cells are locked while the new
  ones are legalized, and the clock trunks with their double-width rule are
  routed again from nothing (runs/eco-ch3-4);
- the GDS is streamed with the metals' fill on the kit's fill layers: the
  final stage now names the fill-mapped layer properties on the flow's
  command line, since the platform's configuration overrides the design's.

Stage times: placement 283 s, tree 107 s, global routing 1,173 s, detailed
routing 4,334 s, repair 838 s, fill and GDS 193 s.

::

   [INFO FLW-0928] Stitched 12588 flops into 8 chains with 3 lockup latches.
   [INFO FLW-0939] Added 1790 clock buffers and 364 gate clones.
   [INFO FLW-0951] Round 3, clk_core: latest flop at 3.184 ns, 519 branches.
   global routing: 0 overflow on met1 to met4 (28.4%, 23.6%, 26.8%, 14.6% used), 5,073,901 um;
     hold repair at a 0.1 ns margin: 276 endpoints, worst -0.034 ns, RSZ-0064 (not all within margin)
   [INFO DRT-0199]   Number of violations = 52315.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0970] Routed layout: 82 slew and 2 capacitance violations, worst setup slack 2.002 ns, hold -0.056 ns.
   [INFO FLW-0973] Slew round 4: 2 drivers of violating nets, 1 resized; 13 violations left.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   [INFO FLW-0976] After hold repair: 13 slew and 0 capacitance violations, worst setup slack 2.002 ns, hold 0.080 ns.
   [INFO FLW-0972] Routing 209 changed nets again.
   [INFO ANT-0002] Found 0 net violations.

The global-routing log of this run was overwritten by a global-routing
stage started by mistake and stopped within a minute, which left the
database untouched; the figures above were read from it before.

Sign-off (``signoff run signoff/tsavorite_rge.toml`` on a copy of the
results, 8 cores; the project's own checks were not run on this layout)::

   FAIL  crossings    27 of 28 items passed, 1520 s
           fail pending/reset/rst_n: nothing fails under the pending row tsavorite_rge:crossings:reset/rst_n: remove the row
   OPEN  electrical   17 of 19 items passed, 1714 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst _086195_/A 1.118 ns (at most 1), u_record_build.ts_req_time24[5]$_DFFE_PP_/D 1.073 ns (at most 1)
   FAIL  slack        48 of 49 items passed, 1715 s
           fail pending/hold/*: nothing fails under the pending row tsavorite_rge:slack:hold/*: remove the row
   PASS  lvs          11 of 11 items passed, 1926 s
   PASS  routing      6 of 6 items passed, 2022 s
   PASS  drc          3 of 3 items passed, 2532 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_msps: 45.001 (at least 60)
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 4312, recorded as 4336 (within 0.02)
   SIGNOFF FAIL tsavorite_rge (not signed off): 25 passed; failed: crossings, slack, record; open: electrical, goals
   figures: setup_slack_ns=1.9055 hold_slack_ns=0.065921 power_mw=79.024 wire_length_um=3.8658e+06

Crossings, slack, routing, LVS and DRC now pass: the failures under
crossings and slack are only the pending rows that no longer apply, which
are removed. Three pins stay over the slew limit: the repair's sizing ran
out of stronger cells on two nets whose own wire limits the slew (a buf_4
driving 400 um to one nand2 input, and an inverter of a tie driving 16 mux
inputs). The repair now puts a buf_8 halfway along such a net (route-ch3-6).
The record check fails on the count of excepted endpoints (24 fewer than
recorded from route-ch3-3, as the repair changed the dispatcher's cells).
