balance-ch3-3: a clock balance on the extracted routed layout (trial)
===================================================================

The tree's own balance runs after the tree on placement estimates and can
only make a free branch's buffer smaller. Read on the extracted routed
layout of route-ch3-3 (before its repair), clk_core spread over 0.896 ns
(2.429 to 3.325 ns at ss_100C_1v60), where the same database on placement
estimates read 0.75 ns and the tree stage 0.57 ns. 9,022 of its 9,944 sinks
sit behind a gate. A walk over the late and early sinks showed where the
spread comes from::

   early: trunk 0.448, channel gate twin 0.913, l2 1.503, l1 (clkbuf_2) 1.935, leaf 2.205, flop 2.429
   late:  trunk 0.447, root twin 0.930, l2 1.446, gate clone 2.186 (input slew 0.576), leaf 2.911, flop 3.325

The late path loses its time at the gates: a level-two buffer at the root
drives a long wire to its gate clones (0.576 ns slew at the gate), and the
gate clone drives its leaves in 0.73 ns. The tree stage's balance would have
slowed the early branch's l1 buffer, but it is already the smallest.

Trial: flow/clock_balance_routed.tcl reads the extraction and, walking down
each domain's tree, puts delay cells (clkdlybuf4s50_1, s25_1, s15_1,
clkbuf_2, by their Liberty delay at ss) in front of every branch whose sinks
all arrive more than 0.35 ns ahead of the domain's latest sink, up to
0.1 ns below it. It ran on a copy of route-ch3-3's routed database
(``make balance-trial`` in a scratch variant, 6 threads)::

   [INFO FLW-0982] clk_core: sinks at 2.429 to 3.325 ns on the extracted wires; 223 delay cells put in front of early branches.
   [INFO FLW-0982] clk_pkt: sinks at 2.095 to 2.756 ns on the extracted wires; 17 delay cells put in front of early branches.
   [INFO FLW-0982] clk_ring: sinks at 2.119 to 2.499 ns on the extracted wires; 4 delay cells put in front of early branches.
   [INFO FLW-0972] Routing 321 changed nets again.
   [INFO DRT-0199]   Number of violations = 9907.
   ...
   [INFO GRT-0015] Inserted 116 diodes.

The reroute began at 9,907 router violations (1,331 for the repair stage's
479 nets) and took about 50 minutes with its antenna rounds. The project's
clock tree report on the result, extracted again (ss_100C_1v60)::

   domain     sinks    min_ns    max_ns   skew_ns
   clk_core    9944     2.819     3.957     1.138
   clk_pkt     1324     2.361     2.744     0.383
   clk_ts       363     1.967     2.278     0.311
   clk_ring     973     2.142     2.483     0.341
   scan_clk:core 9944   2.957     4.094     1.138

clk_pkt came down from 0.66 to 0.38 ns, but clk_core's earliest sink rose by
0.39 ns and its latest by 0.63 ns, past the 3.5 ns limit. The latest sinks
are behind a level-two buffer whose input got a clkbuf_2: that buffer's
wire to its gates was rerouted, its capacitance went from 0.234 to 0.444 pF,
and the gate's input slew from 0.5 to 1.12 ns. The delay cells of the level-two
buffers all stand in the root cluster at the centre, where the reroute
detoured. The trial is not part of the flow. Its next form would put delay
only below the gates and the branch buffers, away from the root cluster,
and read the result again before routing; that has not been run.
