# Tsavorite-RGE clock tree settings

# Own tree: muxes, trunks, root gates, branch buffers, and leaf buffers or
# gates at the flops (clock_tree.tcl)
export PRE_CTS_TCL = $(RGE_ROOT)/flow/clock_tree.tcl
# "own" builds every level by script; "flow" (a trial) lets the flow's tree
# builder build below each root driver and gate
export CLOCK_TREE_BUILDER ?= own
export CLOCK_CELL = sky130_fd_sc_hd__clkbuf_16

# Loads in pF that each level may drive, wire at 0.215 fF/um (met3)
export CLOCK_WIRE_CAP = 0.000215

# Leaf buffers and gates at the flops. A gate (sdlclkp_4) slows by about
# 3 ns/pF at ss, three times a clkbuf_16, so it drives only a small group.
export CLOCK_LEAF_LOAD = 0.08
export CLOCK_LEAF_SIZE = 24
export CLOCK_GATE_LOAD ?= 0.035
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
# behind the root each with a feeder buffer out to such clusters ("feed",
# core only), in pairs every CLOCK_FEED_PITCH um along the core trunk, or
# at the centres of regions fed by trunks from the pins ("region", core
# only, a trial). The pkt storage gate keeps its twins at the root, because
# a feeder would add a sixth cell to the clock of most pkt port registers.
export CLOCK_ROOT_GATE_TWINS_CORE ?= feed
export CLOCK_ROOT_GATE_TWINS_PKT ?= root
# A test mux whose output carries root gates (the pkt storage gate and its
# twins at the root) drives them itself: at mux2_4 it took 0.923 ns from
# scan_clk's trunk at the tree stage of tree-ch3-6, and 0.813 ns at mux2_8
export CLOCK_ROOT_MUX_CELL = sky130_fd_sc_hd__mux2_8
export CLOCK_TWIN_SPAN = 600
export CLOCK_FEED_PITCH = 5.44
export CLOCK_TRUNK_FANOUT = 16
# Core regions (CLOCK_ROOT_GATE_TWINS_CORE = region, trials tree-ch3-8 to
# tree-ch3-10): the span and the number of leaves of a region, the twins
# on one trunk, the fanout of a root gate twin and the load and fanout of
# a root buffer twin in a region, and region buffers between each trunk and
# its region's twins (1, each within a load) or the trunk driving the twins
# itself (0)
export CLOCK_REGION_SPAN ?= 1100
export CLOCK_REGION_LEAVES ?= 400
export CLOCK_TRUNK_TWINS ?= 12
export CLOCK_REGION_GATE_FANOUT ?= 2
export CLOCK_REGION_ROOT_LOAD ?= 0.1
export CLOCK_REGION_ROOT_FANOUT ?= 8
export CLOCK_REGION_BUFFER ?= 0
export CLOCK_REGION_BUFFER_LOAD ?= 0.05

# Trees matched by kind (CLOCK_ROOT_GATE_TWINS_CORE or _PKT = matched, on
# the compact floorplan): trunks within a load with their wire from the mux
# (at the trunks' extracted capacitance) and a number of leaf gates, each
# buffer this far out from the mux towards its leaves; root twins within a
# load and a number of trunks; muxes within a load and a number of twins;
# held-open gates per tie cell
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_TRUNK_LOAD ?= 0.38
export CLOCK_TRUNK_WIRE_CAP ?= 0.000135
export CLOCK_TRUNK_LEAVES ?= 48
export CLOCK_TRUNK_RADIUS ?= 60
export CLOCK_TWIN_LOAD ?= 0.035
export CLOCK_TWIN_TRUNKS ?= 3
export CLOCK_MUX_LOAD ?= 0.07
export CLOCK_MUX_TWINS ?= 12
export CLOCK_TIE_FANOUT ?= 16

# Options of the trials (tree-ch3-8 to tree-ch3-10; none met the conditions
# for detailed routing), each off for the tree of release 1.1: mark every
# net of the clock trees as a clock net (the placement estimates give the
# clock wire model only to nets so marked), size the core test mux, put the
# feeders on the double-width rule, and stop the repair on the routed
# layout at a clock pin over its slew bound in place of buffering it
export CLOCK_NET_MARK ?= 0
export CLOCK_CORE_MUX_CELL ?=
export CLOCK_FEED_NDR ?= 0
export CLOCK_PIN_REPAIR ?= buffer
# Repair slew and capacitance after the tree, before the timing repair
# (1, a trial of tree-ch3-11), or only the timing repair (0, release 1.1)
export CTS_REPAIR_DESIGN ?= 0

# Balance: branches more than the window ahead of the latest flop are slowed.
# A leaf buffer is made smaller only while its output slew on placement
# estimates at ss_100C_1v60 stays within CLOCK_BALANCE_LEAF_SLEW. The
# clock-pin slew limit is 150 ps at tt_025C_1v80 on the routed wires, and
# on route-ch3-8 the routed tt slew at a leaf's flops was at most 0.76 times
# this estimate (185 ps behind a leaf estimated at 0.243 ns), so the bound
# is 0.17 ns (about 130 ps routed at tt).
# The region tree first gets trunk rounds, which put a delay cell in front
# of the trunk of a region whose sinks all arrive early.
export CLOCK_BALANCE_WINDOW = 0.3
export CLOCK_BALANCE_TRUNK_ROUNDS ?= 2
export CLOCK_BALANCE_ROUNDS ?= 3
export CLOCK_BALANCE_LEAF_ROUNDS ?= 3
export CLOCK_BALANCE_SLEW = 0.6
export CLOCK_BALANCE_LEAF_SLEW = 0.17

# Repair after the tree, at both corners, with the port budgets of the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RGE_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
