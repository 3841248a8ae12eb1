# Tsavorite-RGE timing view of one mode at one corner

source $::env(RGE_ROOT)/flow/handoff_common.tcl
require {RGE_MODE RGE_CORNER RGE_HANDOFF RGE_SDC RGE_LATENCY RGE_LIBERTY RGE_ARCS RGE_MACRO_LIBS RGE_MACRO_LEFS PDK_ROOT \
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

# Measure each output's clock-to-output arcs again with the port's own wire.
# write_timing_model adds the driver's lumped load delay to the arrival at
# the port, so the delay that the chip's load adds across the wire's
# resistance is missing from its tables: 10.7 ps at 0.01 pF on scan_out[7],
# whose driver reaches the port through 2 kohm and 0.156 pF of wire. Here the
# flat design is timed at each of the table's external loads, as the writer
# times it (no derates, no port delays), with the parasitics read again for
# each load, since they are reduced with the port loads set when they are
# read. scripts/handoff.py then puts these arrivals and slews into the
# tables, indexed by the pin's capacitance plus the external load.
set model [open $::env(RGE_LIBERTY)]
set text [read $model]
close $model
set ports {}
set blocks {}
set at [string first "pin(\"" $text]
while {$at >= 0} {
  set next [string first "pin(\"" $text [expr {$at + 1}]]
  lappend blocks [string range $text $at [expr {$next < 0 ? "end" : $next - 1}]]
  set at $next
}
foreach block $blocks {
  if {![regexp {^pin\("([^"]+)"\) \{\s*direction : output;} $block -> port]} {
    continue
  }
  set body $block
  set clocks [lsort -unique [regexp -all -inline -- {related_pin : "[^"]+";\s*timing_type : rising_edge;} $body]]
  if {![regexp {index_1\("([^"]+)"\)} $body -> grid] || $clocks eq {}} {
    continue
  }
  set names {}
  foreach clock $clocks {
    regexp {related_pin : "([^"]+)"} $clock -> source
    set found {}
    foreach clk [all_clocks] {
      if {[get_full_name [get_property $clk sources]] eq $source} {
        set found [get_property $clk name]
      }
    }
    if {$found eq {}} {
      puts "FAIL: no clock has the source $source of $port's arc"
      exit 1
    }
    lappend names $found
  }
  dict set ports $port [list [string map {, " "} $grid] $names]
}
if {[dict size $ports] == 0} {
  puts "FAIL: no clock-to-output arc found in [file tail $::env(RGE_LIBERTY)]"
  exit 1
}
foreach clk [all_clocks] {
  if {[lindex [$clk waveform] 0] != 0} {
    puts "FAIL: clock [get_property $clk name] does not rise at 0"
    exit 1
  }
}
unset_timing_derate
set arcs [open $::env(RGE_ARCS) w]
set points [llength [lindex [dict get $ports [lindex [dict keys $ports] 0]] 0]]
dict for {port entry} $ports {
  if {[llength [lindex $entry 0]] != $points} {
    puts "FAIL: the table of $port has [llength [lindex $entry 0]] loads, others $points"
    exit 1
  }
}
for {set i 0} {$i < $points} {incr i} {
  dict for {port entry} $ports {
    set_load_ignored -pin_load [lindex $entry 0 $i] [get_ports $port]
  }
  read_parasitics [list $corner]
  dict for {port entry} $ports {
    lassign $entry grid names
    foreach clock $names {
      foreach rf {rise fall} {
        set arrival none
        foreach end [find_timing_paths -rise_from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay max \
                       -unconstrained -endpoint_path_count 8 -group_path_count 8] {
          set value [$end data_arrival_time]
          if {$arrival eq "none" || $value > $arrival} {
            set arrival $value
          }
        }
        set slew [get_property [get_ports $port] slew_max_$rf]
        if {$arrival eq "none" || $slew eq ""} {
          puts "FAIL: no $rf arrival from $clock at $port with [lindex $grid $i] pF"
          exit 1
        }
        puts $arcs "$port [get_full_name [get_property [get_clocks $clock] sources]] $rf [lindex $grid $i]\
          [format %.5f [expr {1e9 * $arrival}]] [format %.5f $slew]"
      }
    }
  }
}
close $arcs
puts "liberty: measured the clock-to-output of [dict size $ports] outputs at $points loads"
