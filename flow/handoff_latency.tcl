# Tsavorite-RGE clock insertion and port slews for the hand-off

source $::env(RGE_ROOT)/flow/handoff_common.tcl
require {RGE_MODE RGE_CORNER RGE_HANDOFF RGE_SDC RGE_LATENCY RGE_MACRO_LIBS RGE_MACRO_LEFS PDK_ROOT FLOW_HOME} \
  [list $::env(RGE_SDC)]
set mode $::env(RGE_MODE)
set corner $::env(RGE_CORNER)
read_corners [list $corner]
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
puts "latency: $mode $corner constraints"
read_sdc $::env(RGE_SDC)
puts "latency: $mode $corner parasitics"
read_parasitics [list $corner]

# Measure the mean arrival of each clock at its registers, and the early
# and late arrival at the register that the port budgets count from. With
# the derates those two lie about a tenth of the insertion apart, and the port
# delays must take them as the block's sign-off does.
set file [open $::env(RGE_LATENCY) w]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach source [get_property $clock sources] {
    puts $file "clock $name [get_full_name $source]"
  }
  set mean [mean_clock_arrival $name]
  set reference [lindex [at_mean_arrival $name] end]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  puts $file "latency $name $corner [format %.4f $mean] [format %.4f $early] [format %.4f $late]"
  puts "latency: $mode $corner $name [format %.3f $mean] ns, [get_full_name $reference] from\
    [format %.3f $early] to [format %.3f $late] ns"
}

# List the ports, and the slew that each input's driving cell gives it
foreach port [get_ports *] {
  set direction [get_property $port direction]
  puts $file "port [get_full_name $port] $direction"
  if {$direction eq "input"} {
    puts $file "slew [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
  }
}
close $file
puts "latency: $mode $corner done"
