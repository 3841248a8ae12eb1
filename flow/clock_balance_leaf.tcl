# Tsavorite-RGE clock balance at the leaves

# Sourced by the repair on the routed layout, after eco_begin and with the
# extracted wires read. The tree stage balances on placement estimates,
# and the routed spread came out 0.3 ns wider than its figure. Here each
# leaf driver (a leaf buffer or a gate clone beside its flops) whose sinks
# all arrive early on the extracted wires gets delay cells at its input.
# The root cluster and the level-two wires are left alone, since delay
# cells there detoured the reroute and slowed the latest sinks
# (runs/balance-ch3-3).

set balance_window 0.3
set balance_margin 0.08

# Delay cells, longest first, with their delay at ss_100C_1v60 into one
# small load
set balance_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.46
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.32
  sky130_fd_sc_hd__clkbuf_2 0.16
}
set balance_smallest 0.16

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc balance_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock buffers, delay cells and gates are tree nodes; muxes and antenna
# diodes are neither nodes nor sinks.
proc balance_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {__diode_|mux2} $master]} {
    return skip
  }
  if {([regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master] && $pin eq "A")
      || ([string match *sdlclkp* $master] && $pin eq "CLK")} {
    return node
  }
  return sink
}

# Walk a domain's tree: each node whose loads are all sinks is a leaf
# driver, kept with the arrivals of its sinks.
proc balance_walk {net} {
  set sinks {}
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [balance_kind $iterm] {
      node {
        lappend nodes $iterm
      }
      sink {
        lappend sinks [get_property [get_pins [balance_pin $iterm]] arrival_max_rise]
        lappend ::balance_all [lindex $sinks end]
      }
    }
  }
  foreach iterm $nodes {
    set below [balance_output [$iterm getInst]]
    if {$below eq "NULL"} {
      continue
    }
    set leaf [balance_walk $below]
    if {[llength $leaf]} {
      lappend ::balance_leaves [list $iterm {*}$leaf]
    }
  }
  if {[llength $nodes]} {
    if {[llength $sinks]} {
      incr ::balance_mixed [llength $sinks]
    }
    return {}
  }
  if {![llength $sinks]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]
}

proc balance_mux {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set hops 0} {$hops < 16} {incr hops} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[string match *mux2* [[$inst getMaster] getName]]} {
          return $inst
        }
        set next [balance_output $inst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  utl::error FLW 985 "No test mux found behind $clock."
}

# Clock buffers of a domain's tree, below its test mux
proc balance_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [balance_kind $iterm] eq "node"} {
      set inst [$iterm getInst]
      if {[regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
      set below [balance_output $inst]
      if {$below ne "NULL"} {
        lappend found {*}[balance_buffers $below]
      }
    }
  }
  return $found
}

# Time the functional clock paths through the test muxes
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Give a clkbuf_16 to every clock buffer whose output is slower than the
# tree's slew target on the extracted wires. The tree stage's balance cuts
# early free branches down on placement estimates, and on route-ch3-8's
# global routes one such clkbuf_8 drove 0.371 pF at a 0.96 ns slew and
# held the latest core sink from scan_clk at 3.417 ns.
set balance_slew 0.45
set resized 0
foreach clock {clk_core clk_pkt clk_ts clk_ring} {
  foreach inst [balance_buffers [balance_output [balance_mux $clock]]] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_fd_sc_hd__clkbuf_16"} {
      continue
    }
    set pin [get_pins "[$inst getName]/X"]
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > $balance_slew} {
      replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_16
      incr resized
    }
  }
}
utl::info FLW 987 "Gave clkbuf_16 to $resized clock buffers slower than $balance_slew ns."
set balance_count 0
foreach clock {clk_core clk_pkt clk_ts clk_ring} {
  set ::balance_leaves {}
  set ::balance_all {}
  set ::balance_mixed 0
  balance_walk [balance_output [balance_mux $clock]]
  set earliest [tcl::mathfunc::min {*}$::balance_all]
  set latest [tcl::mathfunc::max {*}$::balance_all]
  set before $balance_count
  set slowed 0

  # Slow each early leaf driver towards the latest sink
  foreach leaf $::balance_leaves {
    lassign $leaf iterm low high
    if {$low >= $latest - $balance_window} {
      continue
    }
    set wanted [expr {min($latest - $balance_margin - $high, $latest - $balance_window / 2.0 - $low)}]
    if {$wanted < $balance_smallest} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set added 0.0
    foreach {cell delay} $balance_cells {
      while {$wanted - $added >= $delay} {
        set name "clk_leaf_delay_$balance_count"
        insert_buffer -load_pins [get_pins [balance_pin $iterm]] -buffer_cell $cell \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name "${name}_net"
        incr balance_count
        set added [expr {$added + $delay}]
      }
    }
    incr slowed
  }
  utl::info FLW 986 "$clock: sinks at [format %.3f $earliest] to [format %.3f $latest] ns on the extracted wires;\
    [llength $::balance_leaves] leaf drivers, $slowed slowed with [expr {$balance_count - $before}] delay cells;\
    $::balance_mixed sinks beside tree nodes left alone."
}
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
