# Tsavorite-RGE clock balance after the tree is built

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Antenna diodes on a routed layout are no loads here.
proc loads_of_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The test mux behind a clock pin, past the trunk buffers
proc test_mux {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  while 1 {
    set driver [[lindex [loads_of_net $net] 0] getInst]
    if {[string match *mux2* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [output_net_of $driver]
  }
}

# Walk from a net through clock buffers and gates to the final sinks, and
# return each sink with its drivers, the nearest first.
proc clock_sinks {net drivers} {
  set found {}
  foreach iterm [loads_of_net $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master] || ([string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [output_net_of $inst]
      if {$output ne "NULL"} {
        lappend found {*}[clock_sinks $output [linsert $drivers 0 $inst]]
      }
    } elseif {![string match *mux2* $master]} {
      lappend found [list $iterm $drivers]
    }
  }
  return $found
}

# On the routed layout the extracted wires are read again each round,
# since a resized cell's nets lose their annotation; after the tree the
# placement gives the estimate.
proc balance_parasitics {} {
  if {[info exists ::clock_balance_spef]} {
    read_spef $::clock_balance_spef
  } else {
    estimate_parasitics -placement
  }
}

proc sink_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Delay the early parts of each domain: where every flop under a branch
# buffer arrives more than the window ahead of the domain's latest flop,
# the branch buffer is made one size smaller. The leaf buffers
# below keep the slew at the flops.
set smaller {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  balance_parasitics
  set resized 0
  foreach clock {clk_core clk_pkt clk_ts clk_ring} {
    set driver [test_mux $clock]
    set below {}
    set branches {}
    set latest 0.0
    foreach pair [clock_sinks [output_net_of $driver] {}] {
      lassign $pair iterm drivers
      set arrival [sink_arrival $iterm]
      set latest [expr {max($latest, $arrival)}]
      foreach inst $drivers {
        dict lappend below $inst $arrival
      }
      if {[llength $drivers] > 1} {
        dict set branches [lindex $drivers 1] 1
      }
    }
    set target [expr {$latest - $::env(CLOCK_BALANCE_WINDOW)}]
    foreach branch [dict keys $branches] {
      set master [[$branch getMaster] getName]
      if {[tcl::mathfunc::max {*}[dict get $below $branch]] < $target && [dict exists $smaller $master]} {
        replace_cell [get_cells [$branch getName]] [dict get $smaller $master]
        incr resized
      }
    }
    utl::info FLW 951 "Round $round, $clock: latest flop at [format %.3f $latest] ns, [dict size $branches] branches."
  }
  utl::info FLW 952 "Round $round: made $resized early branch buffers smaller."
  if {!$resized} {
    break
  }
}

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
