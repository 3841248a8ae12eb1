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

# Every test mux of a clock: the mux and, in the core tree matched by
# kind, its twins on the same clock pin
proc test_muxes {clock} {
  set mux [test_mux $clock]
  set muxes {}
  foreach iterm [loads_of_net [[$mux findITerm A0] getNet]] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      lappend muxes [$iterm getInst]
    }
  }
  return $muxes
}

# Walk from a net through clock buffers and gates to the final sinks, and
# return each sink with its drivers, the nearest first.
proc clock_sinks {net drivers} {
  set found {}
  foreach iterm [loads_of_net $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {clkbuf|clkdlybuf} $master] || ([string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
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

proc sink_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Delay the early parts of each domain. Where every sink under a driver
# arrives more than the window ahead of the domain's latest sink, a delay
# cell goes in front of the driver when the gap is wide, and otherwise the
# driver is made one size smaller, as long as its sinks stay ahead of that
# mark and its output slew stays within the limit. Branch buffers are
# balanced first, then the leaf buffers and gates.
set ::smaller {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}

# A tree matched by kind is balanced by the sizes of its cells alone (a
# trunk buffer one size smaller, a gate one size smaller), so that every
# sink keeps cells of the same kinds.
set ::smaller_gates {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set ::matched_core [expr {$::env(CLOCK_ROOT_GATE_TWINS_CORE) eq "matched"}]

# Delay cells, longest first, with their delay in ns at ss_100C_1v60 into
# one clkbuf_16 input from the Liberty tables
set ::delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.93
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.63
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.50
  sky130_fd_sc_hd__clkbuf_2 0.31
  sky130_fd_sc_hd__clkbuf_16 0.27
}
set ::delayed 0
set ::pending_delays {}
set ::balance_targets {}

# Slow inputs lengthen a delay cell by up to a quarter of its table delay.
proc delay_cell_for {gap} {
  foreach {cell delay} $::delay_cells {
    if {1.25 * $delay <= $gap - 0.05} {
      return $cell
    }
  }
  return ""
}

# Delay cell or smaller size for one driver whose sinks all arrive ahead
# of the target; returns 1 if the driver was slowed. A leaf buffer keeps
# its strength within the leaf slew, so the slew at the flops stays low.
# Delay cells go in after the round's resizing and a fresh estimate,
# since an insertion right after a resize stops with EST-0104.
proc slow_down {inst sinks target level {matched 0}} {
  set master [[$inst getMaster] getName]
  set gap [expr {$target - [tcl::mathfunc::max {*}[lmap iterm $sinks {sink_arrival $iterm}]]}]
  if {$gap <= 0} {
    return 0
  }
  set cell [expr {$matched ? "" : [delay_cell_for $gap]}]
  if {$cell ne ""} {
    lappend ::pending_delays $inst $cell
    return 1
  }
  set sizes [expr {$matched && [string match *sdlclkp* $master] ? $::smaller_gates : $::smaller}]
  if {![dict exists $sizes $master]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [dict get $sizes $master]
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
  set limit [expr {$level == 0 ? $::env(CLOCK_BALANCE_LEAF_SLEW) : $::env(CLOCK_BALANCE_SLEW)}]
  if {$slew > $limit || [tcl::mathfunc::max {*}[lmap iterm $sinks {sink_arrival $iterm}]] > $target} {
    replace_cell [get_cells [$inst getName]] $master
    return 0
  }
  return 1
}

# Work down each domain's tree: branch buffers first, then the leaf
# buffers and gates at the flops, each against the latest sink of its
# domain.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The core tree by regions first gets trunk rounds: a region whose sinks
# all arrive early gets a delay cell in front of its trunk buffer, at the
# pins, before its branches are balanced. The matched tree takes its root
# twins in these rounds, and its trunk buffers as branches.
set trunk_rounds [expr {$::env(CLOCK_ROOT_GATE_TWINS_CORE) in {region matched} ? $::env(CLOCK_BALANCE_TRUNK_ROUNDS) : 0}]
for {set round 1} {$round <= $trunk_rounds + $::env(CLOCK_BALANCE_ROUNDS) + $::env(CLOCK_BALANCE_LEAF_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set slowed 0
  foreach clock {clk_core clk_pkt clk_ts clk_ring} {
    if {$round <= $trunk_rounds && $clock ne "clk_core"} {
      continue
    }
    set pairs {}
    foreach driver [test_muxes $clock] {
      lappend pairs {*}[clock_sinks [output_net_of $driver] {}]
    }
    set trunks {}
    set branches {}
    set leaves {}
    set latest 0.0
    foreach pair $pairs {
      lassign $pair iterm drivers
      set latest [expr {max($latest, [sink_arrival $iterm])}]
      dict lappend leaves [lindex $drivers 0] $iterm
      if {[llength $drivers] > 1} {
        dict lappend branches [lindex $drivers 1] $iterm
      }
      if {[llength $drivers] > 3} {
        dict lappend trunks [lindex $drivers end] $iterm
      } elseif {$::matched_core && $clock eq "clk_core" && [llength $drivers] > 2} {
        # In the matched tree the first rounds take the root twins.
        dict lappend trunks [lindex $drivers 2] $iterm
      }
    }
    # Keep the first round's mark, so that a delay cell that overshoots
    # cannot raise the mark for the rounds after it.
    if {![dict exists $::balance_targets $clock]} {
      dict set ::balance_targets $clock [expr {$latest - $::env(CLOCK_BALANCE_WINDOW)}]
    }
    set target [dict get $::balance_targets $clock]
    if {$round <= $trunk_rounds} {
      set level 2
      set group $trunks
    } elseif {$round <= $trunk_rounds + $::env(CLOCK_BALANCE_ROUNDS)} {
      set level 1
      set group $branches
    } else {
      set level 0
      set group $leaves
    }
    foreach inst [dict keys $group] {
      incr slowed [slow_down $inst [dict get $group $inst] $target $level [expr {$::matched_core && $clock eq "clk_core"}]]
    }
    utl::info FLW 951 "Round $round, $clock: latest sink at [format %.3f $latest] ns, [dict size $group] drivers."
  }
  if {[llength $::pending_delays]} {
    estimate_parasitics -placement
  }
  foreach {inst cell} $::pending_delays {
    set location [list [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
    set name "clk_delay_[incr ::delayed]"
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -location $location -buffer_name $name \
      -net_name "${name}_net" \
      -load_pins [get_pins "[$inst getName]/[expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]"]]]
    # A clock net, so that the estimates take the clock wire model
    if {$::env(CLOCK_NET_MARK)} {
      [output_net_of $buffer] setSigType CLOCK
    }
  }
  set ::pending_delays {}
  utl::info FLW 952 "Round $round: slowed $slowed early drivers ($::delayed delay cells so far)."
}

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
