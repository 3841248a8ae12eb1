base-ch3: the RTL before the engine gate, rebuilt to GDS
=======================================================

The flow of commit 2df170e (route-ch3-6's RTL, tree and repair) was run
again from synthesis to GDS at 4 threads in a folder of its own, to give the
reset report and the hand-off scripts a routed layout while the RTL with the
engine gate was being laid out. Stage times: synthesis 59 s, placement
333 s, tree 126 s, global routing 1,589 s, detailed routing with antenna
rounds 9,632 s, repair 1,825 s, fill and GDS 229 s. No sign-off run was
made on it; route-ch3-6 is the sign-off record of this RTL.

Reset report
------------

``scripts/reset_report.tcl`` on ``6_final.odb`` with its extracted
parasitics, under the current functional constraints (rst_n bound by a
10 ns maximum and a 0 ns minimum delay, no false path). "All" takes every
reset pin of the domain, "tree" only the pins behind the domain's
synchronizer; the stage count is the number of cells from the named start.

.. list-table:: Worst recovery and removal slack per domain (ns)
   :header-rows: 1

   * - Domain
     - Reset pins
     - Recovery ss, ff
     - Removal ss, ff
     - Worst removal pin (stages)
   * - clk_core
     - 928
     - +7.561, +9.082
     - +0.416, +0.195
     - ``u_dispatch.perf_samples[0]`` (1 from ``u_core_rst.u_release``)
   * - clk_pkt
     - 245
     - +6.773, +8.780
     - +0.214, +0.129
     - ``u_pkt_monitor.u_watch_rst.meta`` (3 from rst_n)
   * - clk_ts
     - 22
     - +8.018, +9.252
     - +0.335, +0.118
     - ``u_ts_monitor.toggle`` (0 from its synchronizer)
   * - clk_ring
     - 905
     - +8.994, +9.618
     - +0.199, +0.121
     - ``u_ring_rst.meta`` (3 from rst_n)

::

   reset: ff_n40C_1v95 clk_ring removal (all): 905 pins, worst 0.121 ns at u_clock_reset.u_ring_rst.meta$_DFF_PN0_/RESET_B, 3 stages from rst_n
   reset: ff_n40C_1v95 done with 0 failures

Every domain meets recovery and removal at both corners on this layout.
The core tree's worst recovery from its own synchronizer is +8.347 ns at
ss, inside one 13.3 ns cycle with 5.0 ns to spare. The figures are of the
RTL before the engine gate, whose core tree had 928 reset pins against 933
on the current RTL's tree stage (+6.435 ns recovery and +0.704 ns removal
at ss there, placement estimates).

The hand-off views were also built and checked on this layout (run
handoff-base).
