# Tsavorite-RGE clock tree report
#
# Run with openroad -exit, one mode and one corner a session:
#   RGE_DB       routed database
#   RGE_SPEF     its parasitics, or "estimate" for placement estimates, or
#                "global_route" for estimates on the global routes, or
#                "trial_route" to route a tree stage's database first
#   RGE_MODE     func or shift
#   RGE_CORNER   ss_100C_1v60 (judged), tt_025C_1v80 or ff_n40C_1v95 (recorded)
#   RGE_MACRO_LIBS, RGE_REPORT, PLATFORM_DIR

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

foreach name {RGE_ROOT RGE_DB RGE_SPEF RGE_MODE RGE_CORNER RGE_MACRO_LIBS RGE_REPORT PDK_ROOT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(RGE_MODE)
set corner $::env(RGE_CORNER)
set judged [expr {$corner eq "ss_100C_1v60"}]
set sdc $::env(RGE_ROOT)/constraints/tsavorite_rge_$mode.sdc
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [concat $::env(RGE_DB) $sdc $kit_lib $::env(RGE_MACRO_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

# Insertion limits of the specification, in ns, and the skew limit
set insertion_limits {
  func {clk_core 3.5 clk_pkt 3.0 clk_ts 3.0 clk_ring 3.0}
  shift {clk_core 3.0 clk_pkt 3.0 clk_ts 3.0 clk_ring 3.0}
}
set skew_limit 0.6

# Read the layout, its parasitics and the mode's constraints
puts "clock_tree: $mode at $corner on $::env(RGE_DB)"
read_liberty $kit_lib
foreach lib $::env(RGE_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(RGE_DB)
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$::env(RGE_SPEF) eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} elseif {$::env(RGE_SPEF) eq "trial_route"} {
  source $::env(RGE_ROOT)/flow/routing_layers.tcl
  global_route -congestion_iterations 30
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$::env(RGE_SPEF) eq "global_route"} {
  if {![grt::have_routes]} {
    puts "FAIL: $::env(RGE_DB) has no global routes"
    exit 1
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  if {![file readable $::env(RGE_SPEF)]} {
    puts "FAIL: cannot read $::env(RGE_SPEF)"
    exit 1
  }
  read_spef $::env(RGE_SPEF)
}

# Time the design once, which also builds the timing graph
report_worst_slack -max -digits 3
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Walk from a net through buffers, inverters and gates to the sinks. Gates'
# clock pins are returned too, marked as such. Antenna diodes are no sinks.
proc tree_pins {net} {
  lappend ::tree_nets $net
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master] && $pin eq "A"} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[tree_pins $output]
      }
    } elseif {[string match *sdlclkp* $master] && $pin eq "CLK"} {
      lappend found [list gate $iterm]
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[tree_pins $output]
      }
    } elseif {![regexp {mux2|__diode_} $master]} {
      lappend found [list sink $iterm]
    }
  }
  return $found
}

# Each domain's tree starts at its test muxes, found from its clock pin
# through the trunk buffers: the mux and any twins on the same net.
proc domain_muxes {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set hops 0} {$hops < 16} {incr hops} {
    lappend ::tree_nets $net
    set muxes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[string match *mux2* [[$inst getMaster] getName]]} {
          lappend muxes $inst
        }
        set next [output_net $inst]
      }
    }
    if {[llength $muxes]} {
      return $muxes
    }
    set net $next
  }
  return {}
}

# The cells between a clock pin and a sink, from the pin, each as its
# name, master, the arrival at its clock input and at its output, and the
# load on its output net (pins and wire, pF) with its fanout
proc stages {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set hops 0} {$hops < 32} {incr hops} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set name [[lindex $bterms 0] getName]
      return [linsert $path 0 [list $name port - 0.0 - -]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [linsert $path 0 [list [$net getName] undriven - - - -]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    set input_arrival -
    foreach candidate [$inst getITerms] {
      set name [[$candidate getMTerm] getName]
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && $name in {A CLK A0 A1}} {
        set arrival [get_property [pin_of $candidate] arrival_max_rise]
        if {[string is double -strict $arrival] && ($input eq "" || $arrival > $input_arrival)} {
          set input $candidate
          set input_arrival $arrival
        }
      }
    }
    set sta_net [sta::find_net [$net getName]]
    set load [$sta_net capacitance [sta::cmd_scene] max]
    set fanout [llength [loads_of_net $net]]
    set path [linsert $path 0 [list [$inst getName] $master $input_arrival \
      [get_property [pin_of $driver] arrival_max_rise] $load $fanout]]
    if {$input eq ""} {
      return $path
    }
    set net [$input getNet]
  }
  return $path
}

proc loads_of_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc number {value} {
  return [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
}

# One line for each cell: master, cell delay, wire delay to the next
# cell's input, output arrival, load and fanout, name
proc print_stages {file title iterm} {
  puts $file "$title: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $file [format "  %-18s %7s %7s %8s %8s %6s  %s" cell cell_ns wire_ns out_ns load_pf fanout name]
  set path [stages $iterm]
  lappend path [list - sink [get_property [pin_of $iterm] arrival_max_rise] - - -]
  for {set index 0} {$index < [llength $path] - 1} {incr index} {
    lassign [lindex $path $index] name master in out load fanout
    set next_in [lindex $path [expr {$index + 1}] 2]
    regsub {^sky130_fd_sc_hd__} $master {} master
    set cell [expr {[string is double -strict $in] && [string is double -strict $out] ? $out - $in : "-"}]
    set wire [expr {[string is double -strict $next_in] && [string is double -strict $out] ? $next_in - $out : "-"}]
    set load [expr {[string is double -strict $load] ? [format %.4f [expr {$load * 1e12}]] : $load}]
    puts $file [format "  %-18s %7s %7s %8s %8s %6s  %s" $master [number $cell] [number $wire] [number $out] $load $fanout $name]
  }
}

set file [open $::env(RGE_REPORT) w]
puts $file "mode $mode corner $corner database $::env(RGE_DB)"
puts $file [format "%-9s %6s %9s %9s %9s %9s %7s %7s %s" domain sinks min_ns max_ns skew_ns ocv_ns limit_ns gates gate_ns]
set all_arrivals {}
set ::tree_nets {}
set stage_lists {}
foreach {clock limit} [dict get $insertion_limits $mode] {
  set muxes [domain_muxes $clock]
  if {![llength $muxes]} {
    fail "no test mux found behind $clock"
    continue
  }
  set entries {}
  foreach mux $muxes {
    lappend entries {*}[tree_pins [output_net $mux]]
  }
  set late {}
  set early {}
  set gates {}
  foreach entry $entries {
    lassign $entry kind iterm
    set pin [pin_of $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail "[get_full_name $pin] has no clock arrival in $mode"
      continue
    }
    if {$kind eq "gate"} {
      lappend gates $arrival
    } else {
      lappend late [list $arrival [get_full_name $pin] $iterm]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {![llength $late]} {
    fail "$clock: no clock sinks behind [[lindex $muxes 0] getName]"
    continue
  }
  # In func mode every register of the clock must be among the sinks found,
  # so that no part of the tree is missed.
  if {$mode eq "func"} {
    set found [dict create]
    foreach entry $late {
      dict set found [lindex $entry 1] 1
    }
    set missed {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      # Port 1 of each SRAM is tied off, so its clk1 is no sink.
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] ne "clk0"} {
        continue
      }
      if {![dict exists $found [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
      }
    }
    if {[llength $missed]} {
      fail "$clock: [llength $missed] register clock pins not found behind [llength $muxes] test muxes,\
        for example [join [lrange $missed 0 4] {, }]"
    }
  }
  set late [lsort -real -index 0 $late]
  lassign [lindex $late 0] first first_pin
  lassign [lindex $late end] last last_pin
  set skew [expr {$last - $first}]
  set ocv [expr {$last - [tcl::mathfunc::min {*}$early]}]
  lappend all_arrivals $first $last
  set name [expr {$mode eq "shift" ? "scan_clk:[string range $clock 4 end]" : $clock}]
  set gate_range [expr {[llength $gates] ? "[format %.3f [tcl::mathfunc::min {*}$gates]]..[format %.3f [tcl::mathfunc::max {*}$gates]]" : "-"}]
  puts $file [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f %7.2f %7d %s" $name [llength $late] $first $last $skew $ocv $limit [llength $gates] $gate_range]
  puts "clock_tree: $mode $corner $name: [llength $late] sinks, insertion [format %.3f $first] to [format %.3f $last] ns\
    (limit $limit), skew [format %.3f $skew] ns (limit $skew_limit); [llength $gates] gate clock pins at $gate_range ns"
  puts "clock_tree:   earliest $first_pin, latest $last_pin"
  dict set stage_lists $name [list [lindex $late end 2] [lindex $late 0 2]]
  if {$judged} {
    if {$last > $limit} {
      fail "$mode $name: insertion delay [format %.3f $last] ns at $last_pin, over $limit ns"
    }
    if {$skew > $skew_limit} {
      fail "$mode $name: skew [format %.3f $skew] ns, over $skew_limit ns"
    }
  }
}
# Stages from the clock pin to the latest and the earliest sink of each tree
dict for {name sinks} $stage_lists {
  print_stages $file "$name latest" [lindex $sinks 0]
  print_stages $file "$name earliest" [lindex $sinks 1]
}

if {$mode eq "shift" && [llength $all_arrivals]} {
  set spread [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
  puts "clock_tree: shift $corner: scan_clk spread over all four trees [format %.3f $spread] ns (recorded)"
  puts $file "scan_clk spread over all trees [format %.3f $spread] ns"
}

# Where the constraints limit the slew on clock paths, hold every pin of
# the clock network to that limit.
set limits {}
set source [open $sdc]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+(-clock_path\s+)?} $line -> flag1 value flag2]
      && ($flag1 ne "" || $flag2 ne "")} {
    lappend limits $value
  }
}
close $source
if {[llength $limits]} {
  set limit [tcl::mathfunc::min {*}$limits]
  set over 0
  set checked 0
  foreach net [lsort -unique $::tree_nets] {
    foreach iterm [$net getITerms] {
      set pin [pin_of $iterm]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr checked
      if {$slew > $limit} {
        incr over
        if {$over <= 20} {
          fail "$mode $corner: clock slew [format %.3f $slew] ns at [get_full_name $pin], over $limit ns"
        }
      }
    }
  }
  puts "clock_tree: $mode $corner: clock slew checked at $checked pins against $limit ns, $over over"
  puts $file "clock slew limit $limit ns: $checked pins, $over over"
  if {$over > 20} {
    fail "$mode $corner: [expr {$over - 20}] more clock pins over the slew limit"
  }
} else {
  puts "clock_tree: $mode: the constraints set no slew limit on clock paths"
}
close $file

puts "clock_tree: $mode $corner done with $failures failures[expr {$judged ? {} : { (recorded only)}}]"
exit [expr {$failures > 0}]
