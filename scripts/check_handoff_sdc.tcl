# Tsavorite-RGE integration constraints on the routed netlist

source $::env(RGE_ROOT)/flow/handoff_common.tcl
require {RGE_MODE RGE_SDC RGE_HANDOFF RGE_MACRO_LIBS RGE_MACRO_LEFS PDK_ROOT FLOW_HOME} [list $::env(RGE_SDC)]
set mode $::env(RGE_MODE)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

read_corners ss_100C_1v60
read_netlist

# Read the constraints and keep every message the reader gives
puts "sdc: reading [file tail $::env(RGE_SDC)] in $mode"
sta::redirect_string_begin
set status [catch {read_sdc $::env(RGE_SDC)} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail "the constraints stop with: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "reading the constraints warns: $line"
  }
}

# Collect each port's constraints as the timer holds them
set written $::env(RGE_HANDOFF)/check/[file rootname [file tail $::env(RGE_SDC)]]_read.sdc
write_sdc $written
set source [open $written]
set commands [string map [list "\\\n" " "] [read $source]]
close $source
array set constraints {}
foreach line [split $commands "\n"] {
  if {![regexp {^(create_clock|set_input_delay|set_output_delay|set_case_analysis|set_max_delay)\M} $line -> command]} {
    continue
  }
  if {$command eq "set_max_delay" && ![regexp -- {-from (\[list )?\[get_ports} $line]} {
    continue
  }
  foreach {- names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
    foreach name $names {
      lappend constraints($name) $command
    }
  }
}

# Tell whether every path from an input stops short of the registers and outputs
set registers {}
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}
proc reaches_nothing {port} {
  foreach end [find_timing_paths -from $port -unconstrained -path_delay max -group_path_count 1000] {
    set pin [get_full_name [$end pin]]
    if {[string first / $pin] < 0 || [dict exists $::registers [file dirname $pin]]} {
      return 0
    }
  }
  return 1
}

# Require of every port a clock, a case value, a port delay or an input
# bound, or else an output that the case values hold constant or an input
# from which they cut every path
set counts {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set held [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {[info exists constraints($name)]} {
    set kind [lindex [lsort -unique $constraints($name)] 0]
  } elseif {$direction eq "output" && $held in {0 1}} {
    set kind constant
  } elseif {$direction eq "input" && [reaches_nothing $port]} {
    set kind unused
    puts "sdc: $mode: $name reaches no register and no output in this mode"
  } else {
    fail "$name ($direction) has no constraint in $mode"
    continue
  }
  dict incr counts $kind
}
puts "sdc: $mode: [llength [get_ports *]] ports, [join [lmap {kind count} $counts {list $count $kind}] {, }]"
if {$failures} {
  puts "sdc: $mode: $failures failures"
  exit 1
}
puts "PASS: $mode constraints read back with no warning and every port constrained"
