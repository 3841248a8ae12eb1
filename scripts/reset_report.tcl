# Tsavorite-RGE reset report
#
# Run with openroad -exit, one corner a session, in functional mode:
#   RGE_DB       routed database
#   RGE_SPEF     its parasitics, or "estimate" for placement estimates, or
#                "global_route" for estimates on the global routes
#   RGE_CORNER   ss_100C_1v60 or ff_n40C_1v95
#   RGE_SDC      constraints, by default the functional mode's
#   RGE_MACRO_LIBS, RGE_REPORT, RGE_ROOT, PDK_ROOT, PLATFORM_DIR

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

foreach name {RGE_ROOT RGE_DB RGE_SPEF RGE_CORNER RGE_MACRO_LIBS RGE_REPORT PDK_ROOT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(RGE_CORNER)
set sdc $::env(RGE_ROOT)/constraints/tsavorite_rge_func.sdc
if {[info exists ::env(RGE_SDC)]} {
  set sdc $::env(RGE_SDC)
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [concat $::env(RGE_DB) $sdc $kit_lib $::env(RGE_MACRO_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

# Read the layout, its parasitics and the functional constraints. Shift
# mode holds every asynchronous reset inactive, so it has no such checks.
puts "reset: func at $corner on $::env(RGE_DB)"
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
report_worst_slack -max -digits 3

# Cells on the worst path to a reset pin, counted from the register or
# port that starts it
proc stages {pin role} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $role -group_path_count 1] 0]
  if {$path_end eq ""} {
    return [list -1 "no path"]
  }
  set count 0
  foreach point [[$path_end path] pins] {
    set name [get_full_name $point]
    if {[get_property $point is_port]} {
      return [list $count $name]
    }
    if {[get_property $point direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $point]]
    if {[info exists ::registers($cell)]} {
      return [list $count $cell]
    }
    incr count
  }
  return [list $count "unknown"]
}

foreach cell [all_registers -cells] {
  set ::registers([get_full_name $cell]) 1
}

# Group the asynchronous pins that can switch by the clock of their flop
set domains {clk_core clk_pkt clk_ts clk_ring}
set pins {}
set constant 0
foreach pin [all_registers -async_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
    continue
  }
  set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] 0]
  set clock ""
  if {$clock_pin ne ""} {
    set clock [lindex [lmap item [get_property $clock_pin clocks] {get_property $item name}] 0]
  }
  if {$clock ni $domains} {
    fail "[get_full_name $pin]: no domain clock at its flop ($clock)"
    continue
  }
  dict lappend pins $clock $pin
}
puts "reset: $constant asynchronous pins held constant in func mode, left out"

set file [open $::env(RGE_REPORT) w]
puts $file "corner $corner database $::env(RGE_DB) parasitics $::env(RGE_SPEF)"
puts $file [format "%-9s %5s %-9s %-4s %9s %6s %s" domain pins check rows slack_ns stages "pin (from)"]
foreach clock $domains {
  if {![dict exists $pins $clock]} {
    fail "$clock: no asynchronous reset pins found"
    continue
  }
  set domain_pins [dict get $pins $clock]
  foreach {check property role} {recovery slack_max max removal slack_min min} {
    set slacks {}
    foreach pin $domain_pins {
      set slack [get_property $pin $property]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        fail "$clock: [get_full_name $pin] has no $check check"
        continue
      }
      lappend slacks [list $slack $pin]
    }
    if {![llength $slacks]} {
      fail "$clock: no $check slack could be read"
      continue
    }

    # The worst pin of all, and the worst that the domain's reset tree
    # drives from a register, among the 50 worst
    set rows {}
    set slacks [lsort -real -index 0 $slacks]
    foreach entry [lrange $slacks 0 49] {
      lassign $entry slack pin
      lassign [stages $pin $role] count source
      if {![llength $rows]} {
        lappend rows all $slack $pin $count $source
      }
      if {[info exists ::registers($source)]} {
        if {[lindex $rows 0] eq "all" && [lindex $rows 2] eq $pin} {
          lappend rows tree $slack $pin $count $source
        } elseif {[llength $rows] == 5} {
          lappend rows tree $slack $pin $count $source
        }
        break
      }
    }
    foreach {kind slack pin count source} $rows {
      set name [get_full_name $pin]
      puts $file [format "%-9s %5d %-9s %-4s %9.3f %6d %s (%s)" $clock [llength $domain_pins] $check $kind $slack $count \
        $name $source]
      puts "reset: $corner $clock $check ($kind): [llength $domain_pins] pins, worst [format %.3f $slack] ns at $name,\
        $count stages from $source"
    }
    lassign [lindex $slacks 0] slack pin
    if {$slack < 0} {
      fail "$corner $clock: $check slack [format %.3f $slack] ns at [get_full_name $pin]"
    }
  }
}
close $file

puts "reset: $corner done with $failures failures"
exit [expr {$failures > 0}]
