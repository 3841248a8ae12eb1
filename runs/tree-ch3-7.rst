tree-ch3-7: the pkt test mux at mux2_8
======================================

On the tree of tree-ch3-6 the storage flops of the ingress FIFO reached
3.219 ns from ``scan_clk`` at the tree stage and 3.294 ns at global route,
against the insertion limit of 3.0 ns in shift (review finding H1). The
stage that grew was the pkt test mux: at mux2_4 it drives the storage
gate's six twins and the two root buffers (8 loads, 0.065 pF) and took
0.923 ns, where it took 0.808 ns for four loads before the gate.

Trials on the tree stage's database
-----------------------------------

Before the run, three changes were tried on a copy of tree-ch3-6's tree
stage database in OpenROAD, one session each at 1 thread, with placement
estimates at ss_100C_1v60 in shift and no new balance. The latest storage
flop, ``u_ingress_fifo.storage[4][56]``, read:

.. list-table::
   :header-rows: 1

   * - Change
     - Test mux stage (ns)
     - Storage flop (ns)
   * - none (tree-ch3-6)
     - 0.923
     - 3.218
   * - mux2_8 in place of mux2_4
     - 0.813
     - 3.066
   * - a clkbuf_16 after the mux for the storage gate and its twins
     - 0.809, and 0.316 for the buffer
     - 3.335
   * - a clkbuf_16 at the mux's scan input
     - 0.519, and 0.626 for the buffer
     - 3.443
   * - both buffers
     - 0.406, and 0.626 and 0.316 for the buffers
     - 3.560
   * - mux2_8 and the buffer at the scan input
     - 0.412, and 0.634 for the buffer
     - 3.302

Each added buffer costs more than it takes off the mux, so only the size
was kept. The core flop that the same sessions reported (latest core sink
``u_dispatch.g_chan[0].entry[144]``, 3.162 ns) did not move.

Change
------

``flow/clock_tree.tcl`` now sizes a test mux that has root gates on its
own output (the pkt mux, since the storage gate's twins stand at the pkt
root) to ``CLOCK_ROOT_MUX_CELL``, which ``flow/cts.mk`` sets to
``sky130_fd_sc_hd__mux2_8``. It logs::

   [INFO FLW-0948] clk_pkt: test mux u_clock_reset.u_pkt_mux.u_mux sized to sky130_fd_sc_hd__mux2_8 for its root gates.

The core mux drives only its trunk buffer beside it and keeps mux2_4, as do
the ts and ring muxes, which have no root gates. The cell has the function
of mux2_4; the RTL is unchanged.

Build
-----

From tree-ch3-6's placement (same synthesis, floorplan and placement keys),
``make grt NUM_CORES=4`` in a build folder of its own. Tree stage 217 s,
global route 1929 s with 19 extra iterations and no overflow left; its
repair took 987 s for slew and capacitance (1,180 buffers) and 64 s for
timing, after the tree stage's own hold repair (363 buffers, 35 s).
The balance's last round::

   [INFO FLW-0951] Round 6, clk_core: latest sink at 3.020 ns, 1829 drivers.
   [INFO FLW-0951] Round 6, clk_pkt: latest sink at 2.584 ns, 321 drivers.
   [INFO FLW-0951] Round 6, clk_ts: latest sink at 1.946 ns, 59 drivers.
   [INFO FLW-0951] Round 6, clk_ring: latest sink at 2.255 ns, 161 drivers.

Results
-------

Clock tree report at ss_100C_1v60, on the tree stage (placement estimates)
and on global route (estimates on the global routes).

.. list-table::
   :header-rows: 1

   * - Figure
     - tree-ch3-6, tree stage
     - this run, tree stage
     - tree-ch3-6, global route
     - this run, global route
   * - scan_clk to the pkt tree (storage flops latest)
     - 2.739 to 3.219 ns
     - 2.503 to 3.074 ns
     - 2.730 to 3.294 ns
     - 2.446 to 3.028 ns
   * - clk_pkt func (skew)
     - 2.246 to 2.726 ns (0.480)
     - 2.013 to 2.584 ns (0.571)
     - 2.281 to 2.845 ns (0.565)
     - 2.106 to 2.688 ns (0.582)
   * - clk_core func (skew)
     - 2.416 to 3.020 ns (0.604)
     - 2.416 to 3.020 ns (0.604)
     - 2.456 to 3.206 ns (0.750)
     - 2.371 to 3.196 ns (0.825)
   * - scan_clk to the core tree
     - 3.163 ns
     - 3.163 ns
     - 3.345 ns
     - 3.335 ns

The storage path on the tree stage, stage by stage (ns)::

   scan_clk pin                        0.134
   clk_trunk_scan_pkt and its wire     0.510
   pkt test mux (mux2_8), 0.064 pF     0.810
   storage gate twin                   0.501
   branch buffer at the root           0.479
   synthesis gate clone                0.638
   total                               3.074

The pkt tree is still 0.074 ns over the limit at the tree stage and
0.028 ns at global route. On the RTL before the gates the pkt tree's latest
sink fell from 3.043 ns at global route to 2.872 ns routed (route-ch3-9),
so this tree may pass once routed; that is a projection until it is
routed. The free pkt flops now arrive earlier with the faster mux (the
earliest at 2.013 ns in func), so the pkt skew grew to 0.571 ns at the tree
stage and 0.582 ns at global route, within 0.6 ns. The core tree did not
change at the tree stage; at global route its skew reads 0.825 ns against
0.750 ns for tree-ch3-6, from the repair's buffers on a different global
route.

Idle power on the tree stage (``scripts/idle_power.py --estimate``,
tt_025C_1v80, placement estimates, so every figure is an estimate): full
load 49.019 mW, idle 6.426 mW with front-end traffic (13.11%) and 6.111 mW
without (12.47%), against 49.040, 6.446 (13.14%) and 6.131 mW (12.50%) on
tree-ch3-6. The pkt clock network reads 1.182 mW idle (1.202 on
tree-ch3-6). This was the first run of the check with the bench change
that lets Verilator build it with ``--trace-saif``; before it the check
stopped in the build (``IDLE POWER FAIL (the check could not run)``, a
Verilator internal error on the bench's idle packet task).
