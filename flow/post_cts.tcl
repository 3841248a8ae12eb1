# Tsavorite-RGE timing repair after the clock tree

# Balance the early branches of each domain.
source $::env(RGE_ROOT)/flow/clock_balance.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival, then repair at both corners and
# legalize.
set ::clock_tree_built 1
read_sdc $::env(RGE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With CTS_REPAIR_DESIGN = 1 (the matched tree's trial), repair slew and
# capacitance again: the gate clones share their gate's enable net, which
# placement had buffered for one load. On the compact floorplan a nor2_1
# drove 14 clone enables (0.168 pF, 4.7 ns of slew) and the setup repair
# could not recover the 1.2 ns. Release 1.1's tree stage has no such step.
if {$::env(CTS_REPAIR_DESIGN)} {
  repair_design_helper
}
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Connect the supply pins of the clock buffers, gate clones and repair cells.
global_connect
