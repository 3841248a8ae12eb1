# Tsavorite-RGE clock tree settings

# Own tree: muxes, trunks, root gates, branch buffers, and leaf buffers or
# gates at the flops (clock_tree.tcl)
export PRE_CTS_TCL = $(RGE_ROOT)/flow/clock_tree.tcl
export CLOCK_CELL = sky130_fd_sc_hd__clkbuf_16

# Loads in pF that each level may drive, wire at 0.215 fF/um (met3)
export CLOCK_WIRE_CAP = 0.000215

# Leaf buffers and gates at the flops. A gate (sdlclkp_4) slows by about
# 3 ns/pF at ss, three times a clkbuf_16, so it drives only a small group.
export CLOCK_LEAF_LOAD = 0.08
export CLOCK_LEAF_SIZE = 24
export CLOCK_GATE_LOAD = 0.035
export CLOCK_GATE_SIZE = 16
# Width plus height of a leaf group in um: the routed leaves ran up to four
# times their estimate where a group spread wide
export CLOCK_LEAF_SPAN = 160

# Branch buffers: a compact group of leaves and gates, and at most this
# load with the wire out from the root
export CLOCK_GROUP_LOAD = 0.1
export CLOCK_GROUP_SPAN = 500
export CLOCK_BRANCH_SIZE = 12
export CLOCK_BRANCH_LOAD = 0.2

# Root drivers at the centre of each domain, and the core's trunk buffers
# at the pins
export CLOCK_ROOT_LOAD = 0.2
export CLOCK_ROOT_FANOUT = 16
export CLOCK_ROOT_GATE_LOAD = 0.045
export CLOCK_GATE_FANOUT = 4
# Root gate twins per domain: at the root ("root"), out at the centre of
# up to CLOCK_GATE_FANOUT branch groups within CLOCK_TWIN_SPAN um ("out"),
# or behind the root each with a feeder buffer out to such clusters
# ("feed", core only), in pairs every CLOCK_FEED_PITCH um along the core
# trunk. The pkt storage gate keeps its twins at the root, because a feeder
# would add a sixth cell to the clock of most pkt port registers.
export CLOCK_ROOT_GATE_TWINS_CORE ?= feed
export CLOCK_ROOT_GATE_TWINS_PKT ?= root
# A test mux whose output carries root gates (the pkt storage gate and its
# twins at the root) drives them itself: at mux2_4 it took 0.923 ns from
# scan_clk's trunk at the tree stage of tree-ch3-6, and 0.813 ns at mux2_8
export CLOCK_ROOT_MUX_CELL = sky130_fd_sc_hd__mux2_8
export CLOCK_TWIN_SPAN = 600
export CLOCK_FEED_PITCH = 5.44
export CLOCK_TRUNK_FANOUT = 16

# Balance: branches more than the window ahead of the latest flop are slowed.
# A leaf buffer is made smaller only while its output slew on placement
# estimates at ss_100C_1v60 stays within CLOCK_BALANCE_LEAF_SLEW. The
# clock-pin slew limit is 150 ps at tt_025C_1v80 on the routed wires, and
# on route-ch3-8 the routed tt slew at a leaf's flops was at most 0.76 times
# this estimate (185 ps behind a leaf estimated at 0.243 ns), so the bound
# is 0.17 ns (about 130 ps routed at tt).
export CLOCK_BALANCE_WINDOW = 0.3
export CLOCK_BALANCE_ROUNDS = 3
export CLOCK_BALANCE_LEAF_ROUNDS = 3
export CLOCK_BALANCE_SLEW = 0.6
export CLOCK_BALANCE_LEAF_SLEW = 0.17

# Repair after the tree, at both corners, with the port budgets of the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RGE_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
