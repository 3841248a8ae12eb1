# Tsavorite-RGE clock tree settings

# Own tree: muxes, trunks, root gates and levels of clkbuf_16 (clock_tree.tcl)
export PRE_CTS_TCL = $(RGE_ROOT)/flow/clock_tree.tcl
export CLOCK_CELL = sky130_fd_sc_hd__clkbuf_16

# Loads in pF that each level may drive, wire at 0.215 fF/um (met3)
export CLOCK_WIRE_CAP = 0.000215
export CLOCK_LEAF_LOAD = 0.08
export CLOCK_LEAF_SIZE = 24
# Width plus height of a leaf group in um: the routed leaves ran up to four
# times their estimate where a group spread wide
export CLOCK_LEAF_SPAN = 160
export CLOCK_GATE_LOAD = 0.055
export CLOCK_BRANCH_LOAD = 0.12
export CLOCK_BRANCH_SIZE = 12
export CLOCK_TRUNK_LOAD = 0.25

# Fanout of the root drivers at the centre of each domain, and of the core's
# trunk buffers at the pins
export CLOCK_ROOT_FANOUT = 16
export CLOCK_GATE_FANOUT = 6
export CLOCK_TRUNK_FANOUT = 4

# Balance: branches more than the window ahead of the latest flop are slowed.
export CLOCK_BALANCE_WINDOW = 0.4
export CLOCK_BALANCE_ROUNDS = 3

# Repair after the tree, at both corners, with the port budgets of the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RGE_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
