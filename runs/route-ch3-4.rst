route-ch3-4: the repair stage again, inside incremental routing
================================================================

The routed database of route-ch3-3 was taken through the repair stage again
(``make final``, 8 threads) with flow/eco.tcl at commit 8bb6f1a: the repair
of slew and capacitance now runs inside incremental global routing, so that
the router routes every net it creates. The repair made the same changes as
before (14 cells resized, 19 buffers, no hold miss on placement estimates).
Global routing then inserted 27 diodes for 7 antenna violations, the
reroute of 188 nets ended with 0 router violations, and the antenna loop
went from 2 nets to 0. The stage took 1,605 s. ``make signoff`` then ran
the whole configuration and the project's own checks.

::

   PASS  antenna (check_antennas finds nothing; the only failing item was the stale pending row)
   OPEN  lvs          opens: 7 opens: scan_clk is in 2 pieces ..., clk_trunk_scan_pkt_net is in 2 pieces, clk_pkt_root is in 2 pieces ...
   OPEN  routing      7 of 78578 signal nets open; Min_Area on met3 (6) and met4 (6)
   SIGNOFF FAIL tsavorite_rge (not signed off): 21 passed; failed: antenna; open: crossings, routing, drc, lvs, parasitics, slack, electrical, goals

.. list-table:: Against route-ch3-3
   :header-rows: 1

   * - Figure
     - route-ch3-3
     - route-ch3-4
   * - open nets
     - 12
     - 7 (clock trunks only)
   * - antenna nets
     - 1
     - 0
   * - router minimum-area markers
     - 8
     - 12
   * - setup / hold slack (ns)
     - +1.882 / -0.111
     - +1.886 / -0.112
   * - power at the workload, static drop
     - 78.40 mW, 0.040%
     - 78.42 mW, 0.040%
   * - idle against full load
     - 44.08%
     - 44.08% (21.578 of 48.956 mW)
   * - clk_core skew, core insertion from scan_clk (ns)
     - 1.025, 3.424
     - 1.028, 3.427

The record check compared the run with runs/signoff.csv (route-ch3-3) and
passed (16 of 16 figures within 2%). The new nets of the repair are routed
now. The open nets are clock trunks with their double-width rule (scan_clk,
the scan trunks to the pkt and ts muxes, clk_pkt_root, clk_trunk_core_net
and others), with the minimum-area markers on the same nets. They were
whole on route-ch3-2, which had no repair stage, so the likely cause is the
repair's legalization moving the hand-placed trunk and root buffers; locking
every unchanged cell around it is the next change, not yet made or run.
Scan shift and the four-state run pass; the clock tree report and the idle
power check fail as before.
