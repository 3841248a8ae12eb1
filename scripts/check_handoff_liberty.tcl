# Tsavorite-RGE timing views against the flat design

source $::env(RGE_ROOT)/flow/handoff_common.tcl
require {RGE_MODE RGE_ROLE RGE_SDC RGE_SAMPLE RGE_FLAT RGE_HANDOFF RGE_MACRO_LIBS RGE_MACRO_LEFS PDK_ROOT FLOW_HOME} \
  [list $::env(RGE_SDC) $::env(RGE_SAMPLE)]
set mode $::env(RGE_MODE)
set role $::env(RGE_ROLE)
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Tolerances in ns. A clock-to-output or insertion arc holds the flat
# design's own delays, so only the rounding of the view's numbers and the
# interpolation of its load tables stand between them: 10 ps. At an input
# the chip's driver sees the pin's wire as one lumped capacitance, where in
# the flat design the wire's resistance shields part of it, so a long input
# wire moves setup and hold (34 ps on ring_in_data[0] of the baseline, whose
# wire holds 71 fF). Such an error must stay under the 50 ps hold
# uncertainty, which sign-off keeps at every port for what the timer cannot
# see.
set tolerance {setup 0.050 hold 0.050 clock_to_output 0.010 insertion_min 0.010 insertion_max 0.010}

# Load the flat design, or the views under a wrapper that holds the block
proc output_load {} {
  if {[info exists ::env(RGE_OUTPUT_LOAD)]} {
    set_load -pin_load $::env(RGE_OUTPUT_LOAD) [all_outputs]
    puts "compare: every output loaded with $::env(RGE_OUTPUT_LOAD) pF"
  }
}
if {$role eq "flat"} {
  read_corners $corners
  read_netlist
  read_sdc $::env(RGE_SDC)
  output_load
  read_parasitics $corners
} else {
  require {RGE_VIEWS RGE_WRAPPER} [list $::env(RGE_WRAPPER) $::env(RGE_FLAT)]
  set views [dict create {*}[string map {= " "} $::env(RGE_VIEWS)]]
  read_corners $corners
  foreach corner $corners {
    set view [dict get $views $corner]
    if {![file readable $view]} {
      puts "FAIL: cannot read $view"
      exit 1
    }
    puts "compare: $corner view [file tail $view]"
    read_liberty -corner $corner $view
  }
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(RGE_HANDOFF)/tsavorite_rge.lef
  read_verilog $::env(RGE_WRAPPER)
  link_design tsavorite_rge_top
  read_sdc $::env(RGE_SDC)
  output_load
}

# Time as the views were written, with propagated clocks and no derates
set_propagated_clock [all_clocks]
unset_timing_derate

# Read the sample and give each port zero delay on its own clock
set sample {}
set source [open $::env(RGE_SAMPLE)]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 3} {
    lappend sample $line
    lassign $line kind port clock
    if {$kind eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}
close $source

# Find setup and hold at an input, the worst over its registers of the data
# delay against the clock's latency there, recovery and removal included
proc input_checks {port clock corner} {
  set found {}
  foreach rf {rise fall} {
    foreach {check delay roles} {setup max {setup recovery} hold min {hold removal}} {
      set worst none
      foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay -scenes $corner \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end check_role] ni $roles || [get_property [$end target_clk] name] ne $clock} {
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set value [expr {1e9 * ($check eq "setup" ? $arrival - $latency + [$end margin] : $latency - $arrival + [$end margin])}]
        if {$worst eq "none" || $value > $worst} {
          set worst $value
        }
      }
      lappend found [list $check $rf $worst]
    }
  }
  return $found
}

# Find the latest and the earliest clock-to-output at an output
proc output_delays {port clock corner} {
  set found {}
  foreach rf {rise fall} {
    foreach {name delay} {clock_to_output max earliest min} {
      set value none
      foreach end [find_timing_paths -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay $delay \
                     -scenes $corner] {
        set arrival [expr {1e9 * [$end data_arrival_time]}]
        if {$value eq "none" || ($delay eq "max" ? $arrival > $value : $arrival < $value)} {
          set value $arrival
        }
      }
      lappend found [list $name $rf $value]
    }
  }
  return $found
}

# Find each clock's insertion at its earliest and latest register, from the
# flat design's latency report or from the view's clock tree arcs
proc flat_insertion {clock corner} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -scenes $corner -digits 5
  set text [sta::redirect_string_end]
  set found {}
  foreach {rf label} {rise {rise -> rise} fall {fall -> fall}} {
    set start [string first $label $text]
    if {$start < 0 || ![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency} [string range $text $start end] -> early late]} {
      fail "no latency of $clock ($rf) at $corner in the flat design"
      continue
    }
    lappend found [list insertion_min $rf $early] [list insertion_max $rf $late]
  }
  return $found
}
proc view_insertion {clock corner} {
  global views
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set source [open [dict get $views $corner]]
  set text [read $source]
  close $source
  set found {}
  set start [string first "pin(\"$port\")" $text]
  foreach {type name} {min_clock_tree_path insertion_min max_clock_tree_path insertion_max} {
    set at [string first "timing_type : $type;" $text $start]
    if {$start < 0 || $at < 0 || ![regexp {cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\)} \
        [string range $text $at end] -> rise fall]} {
      lappend found [list $name rise none] [list $name fall none]
      continue
    }
    lappend found [list $name rise $rise] [list $name fall $fall]
  }
  return $found
}

# Measure the sample at every corner
set measured {}
foreach corner $corners {
  puts "compare: $role $mode $corner, [llength $sample] ports"
  foreach entry $sample {
    lassign $entry kind port clock
    set found [expr {$kind eq "input" ? [input_checks $port $clock $corner] : [output_delays $port $clock $corner]}]
    foreach item $found {
      lassign $item name rf value
      dict set measured [list $corner $port $clock $name $rf] $value
    }
  }
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set port [get_full_name [get_property $clock sources]]
    foreach item [expr {$role eq "flat" ? [flat_insertion $name $corner] : [view_insertion $name $corner]}] {
      lassign $item kind rf value
      dict set measured [list $corner $port $name $kind $rf] $value
    }
  }
}

# Write the flat design's figures for the views' session
if {$role eq "flat"} {
  set file [open $::env(RGE_FLAT) w]
  dict for {key value} $measured {
    puts $file "$key $value"
  }
  close $file
  puts "PASS: flat $mode measured, [dict size $measured] figures"
  exit 0
}

# Compare each view with the flat design
set flat {}
set source [open $::env(RGE_FLAT)]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 6} {
    dict set flat [lrange $line 0 4] [lindex $line 5]
  }
}
close $source
if {[dict size $flat] != [dict size $measured]} {
  fail "the flat design has [dict size $flat] figures and the views [dict size $measured]"
}
set compared 0
set worst {}
set early {}
dict for {key value} $measured {
  lassign $key corner port clock name rf
  if {![dict exists $flat $key]} {
    fail "$name $rf of $port at $corner is missing from the flat figures"
    continue
  }
  set reference [dict get $flat $key]
  if {$name eq "earliest"} {
    set late [dict get $measured [list $corner $port $clock clock_to_output $rf]]
    if {$reference ne "none" && $late ne "none"} {
      dict lappend early $corner [expr {$late - $reference}]
    }
    continue
  }
  if {$reference eq "none" && $value eq "none"} {
    continue
  }
  if {$reference eq "none" || $value eq "none"} {
    fail "$name $rf of $port at $corner: the flat design gives $reference and the view $value"
    continue
  }
  incr compared
  set difference [expr {abs($value - $reference)}]
  set limit [dict get $tolerance $name]
  if {![dict exists $worst $name] || $difference > [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $difference "$port $rf at $corner"]
  }
  if {$difference >= $limit} {
    fail "$name $rf of $port ($clock) at $corner: the view gives [format %.4f $value] ns, the flat design\
      [format %.4f $reference] ns; it differs by [format %.4f $difference] ns, over $limit ns"
  }
}
if {$compared == 0} {
  fail "no arc of the sample was found in the flat design"
}
puts "compare: $mode: $compared arcs compared with the flat design"
dict for {name entry} $worst {
  lassign $entry difference where
  puts "compare: $mode: $name within [format %.4f $difference] ns (tolerance [dict get $tolerance $name] ns), worst $where"
}
dict for {corner spreads} $early {
  puts "compare: $mode $corner: the views' clock-to-output lies up to [format %.3f [tcl::mathfunc::max {*}$spreads]] ns\
    after the flat design's earliest arrival at the same port"
}
if {$failures} {
  puts "compare: $mode: $failures failures"
  exit 1
}
puts "PASS: the $mode views match the flat design"
