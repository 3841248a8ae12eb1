# Tsavorite-RGE timing view of one mode at one corner

source $::env(RGE_ROOT)/flow/handoff_common.tcl
require {RGE_MODE RGE_CORNER RGE_HANDOFF RGE_SDC RGE_LATENCY RGE_LIBERTY RGE_MACRO_LIBS RGE_MACRO_LEFS PDK_ROOT \
  FLOW_HOME} [list $::env(RGE_SDC) $::env(RGE_LATENCY)]
set mode $::env(RGE_MODE)
set corner $::env(RGE_CORNER)

# Load one corner alone. With several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the chip.
read_corners [list $corner]
read_netlist

# Leave out every port's driving cell. The chip times its own driver into
# the view's pin capacitance, and a driver counted in the view as well would
# count twice: about 30 ps later data at an input, which hides hold misses.
# Each input keeps the slew that its driving cell gave it instead.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {
  puts "liberty: driving cell left out of the view"
}

# Leave out the outputs' load as well. Each clock-to-output arc is a table
# over the load at the pin, and the parasitics are reduced with the load set
# when they are read, which write_timing_model does not undo: the view would
# then count the chip's load twice (about 100 ps at ss).
rename set_load set_load_ignored
proc set_load {args} {
  puts "liberty: port load left out of the view"
}
read_sdc $::env(RGE_SDC)
set source [open $::env(RGE_LATENCY)]
set slews 0
foreach line [split [read $source] "\n"] {
  if {[lindex $line 0] eq "slew"} {
    lassign $line - port rise fall
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
    incr slews
  }
}
close $source
puts "liberty: input slews of $slews ports"
read_parasitics [list $corner]
set_propagated_clock [all_clocks]

# Time the block once, then write its view
puts "liberty: $mode $corner, worst setup slack [format %.3f [sta::worst_slack -max]] ns"
write_timing_model -library_name tsavorite_rge_${mode}_$corner -cell_name tsavorite_rge $::env(RGE_LIBERTY)
puts "liberty: wrote [file tail $::env(RGE_LIBERTY)]"
