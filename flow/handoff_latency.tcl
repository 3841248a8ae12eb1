# Tsavorite-RGE clock insertion for the integration constraints

source $::env(RGE_ROOT)/flow/handoff_common.tcl
require {RGE_MODE RGE_HANDOFF RGE_SDC RGE_LATENCY RGE_MACRO_LIBS PDK_ROOT} [list $::env(RGE_SDC)]
set mode $::env(RGE_MODE)
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
read_corners $corners
read_netlist

# Read the mode's constraints with no driving cell on the clock ports, as
# the views and the integration constraints have none, so that each
# insertion delay starts at its clock pin.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  set_driving_cell_all {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
puts "latency: $mode constraints"
read_sdc $::env(RGE_SDC)
puts "latency: $mode parasitics"
read_parasitics $corners

# Measure the mean arrival of each clock at its registers, at each corner
set file [open $::env(RGE_LATENCY) w]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach source [get_property $clock sources] {
    puts $file "clock $name [get_full_name $source]"
  }
  foreach corner $corners {
    set mean [mean_clock_arrival $name $corner]
    puts $file "latency $name $corner [format %.4f $mean]"
    puts "latency: $mode $name $corner [format %.3f $mean] ns"
  }
}

# List the ports and their directions
foreach port [get_ports *] {
  puts $file "port [get_full_name $port] [get_property $port direction]"
}
close $file
puts "latency: $mode done"
