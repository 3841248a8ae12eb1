tree-ch3-4: root gate twins at the root behind feeders
======================================================

In route-ch3-8 the free part of the core tree took 6.46 mW of the 13.11 mW
left when every channel is disabled. Its largest share was the 35 root
feeders (2.16 mW) that carry the clock over long wires to the 67 root gate
twins out among their branches, whether or not the gates are open. This
trial moves the twins back to the root and puts a feeder behind each of
them (``CLOCK_ROOT_GATE_TWINS = feed`` in ``flow/cts.mk``). Each root gate's
branch buffers stand out at their flops as the free branches do, and are
split into groups within the root load (0.2 pF and 16 loads). Each group
gets a twin of the gate at the root and a clkbuf_16 feeder beside it. The
long wires then hang behind the gates, and the number of cells from the
test mux to a gated flop stays at six.

Built with ``make cts`` (4 threads) on the placement of the current RTL,
with the leaf slew bound of route-ch3-9 (0.17 ns), and judged with the
clock tree report and the idle power check on placement estimates at the
tree stage::

   [INFO FLW-0943] u_clock_reset.u_engine_gate.u_gate: 260 gates, 76 leaf and 57 branch buffers under 7 twins and feeders at the root.
   [INFO FLW-0943] u_clock_reset.g_chan\[2\].u_gate.u_gate: 378 gates, 55 leaf and 71 branch buffers under 10 twins and feeders at the root.
   [INFO FLW-0943] u_clock_reset.g_chan\[1\].u_gate.u_gate: 362 gates, 60 leaf and 66 branch buffers under 11 twins and feeders at the root.
   [INFO FLW-0943] u_clock_reset.g_chan\[0\].u_gate.u_gate: 392 gates, 58 leaf and 59 branch buffers under 7 twins and feeders at the root.
   [INFO FLW-0939] Added 828 clock buffers and 1690 gate clones.

The idle power estimate of earlier tree stages left out the clock wires
(the estimate was taken before the clocks were propagated, and the
placement estimate skips ideal clock nets). The check was fixed before
these figures were taken. On route-ch3-9's tree stage the fixed estimate
reads 25.22%, against 25.89% on route-ch3-8's extracted wires with the
same tree, where the old estimate had read 18.57%.

.. list-table:: Tree stage, placement estimates
   :header-rows: 1

   * - Figure
     - twins out (route-ch3-9)
     - twins and feeders at the root (this trial)
   * - clk_core func, ss_100C_1v60 (skew)
     - 2.550 to 3.191 ns (0.641)
     - 2.522 to 3.150 ns (0.628)
   * - scan_clk to the core tree, ss_100C_1v60 (skew)
     - 2.693 to 3.334 ns (0.641)
     - 2.665 to 3.293 ns (0.628)
   * - full load, tt_025C_1v80
     - 47.356 mW
     - 51.541 mW
   * - idle with front-end traffic
     - 11.941 mW (25.22%)
     - 10.188 mW (19.77%)
   * - idle without traffic
     - 11.494 mW (24.27%)
     - 9.742 mW (18.90%)
   * - free core clock network, idle
     - 5.720 mW
     - 4.025 mW
   * - pkt clock network, idle
     - 2.935 mW
     - 2.935 mW

The feeders behind the gates take 1.7 mW off the idle figure, and the
limit of 15% is still missed by 4.8 points on the estimate. Most of what
is left runs whether or not any channel is enabled: the free core tree
(4.03 mW), the pkt tree (2.94 mW), the ring and ts trees, and the free core
flops (0.86 mW). Of the free core tree's 928 sinks, 579 are the host read
side of the six history buffers (access and read data and address
registers beside the SRAMs at the north and south edges), 190 the
register file, 134 the clock and reset unit and 25 the ingress FIFO's read
side. The branches out to the SRAM rows carry most of the
free tree's wire. Closing the limit needs the history read side and the
pkt domain's write side behind gates of their own, which is a change of
the RTL.

The flow's global routing of this tree (4 threads) converged with no
overflow after 25 extra iterations, where route-ch3-9 took 16, and took the
non-default rule off the core trunk's net (``clk_trunk_core_net``) to ease
the congestion at the root::

   Total          2245786        571359           25.44%             0 /  0 /  0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_core_net

The resizer's repair after global routing then ran on a single thread for
more than four and a half hours and had worked through about 67,000 of 78,000 nets
when it was stopped, where route-ch3-9's took 928 s at 8 threads. The cause was
not found. No clock tree report on the global routes, detailed routing or
routed figure exists for this tree, so its skew, insertion and idle power
rest on placement estimates alone. On those estimates it is the better
tree on every count, and it still misses the idle limit, so it was not
routed. The option stays in ``flow/clock_tree.tcl``, and the build keeps
the twins out (``CLOCK_ROOT_GATE_TWINS = out``).
