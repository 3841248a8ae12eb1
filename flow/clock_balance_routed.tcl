# Tsavorite-RGE clock balance on the extracted routed layout
#
# A trial, not part of the flow (make balance-trial). Runs in a session of
# its own from the routed database (5_2_route.odb) and its extraction
# (5_2_route.spef); writes 5_2_balance.odb.
#
# The balance after the tree works on placement estimates and can only
# slow a free branch; 9,022 of clk_core's 9,944 sinks sit behind gates, and
# the routed layout of route-ch3-3 spread clk_core over 0.90 ns where the
# estimate after the tree read 0.57 ns (runs/balance-ch3-3). Here every
# domain's sinks are read on the extracted wires, and each branch whose
# sinks all arrive early gets delay cells at its input, as high in the tree
# as the latest sink below it allows.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
read_spef $::env(RESULTS_DIR)/5_2_route.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RGE_ROOT)/flow/eco_common.tcl

# The functional clock paths through the test muxes
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
# Branches whose sinks all arrive more than the window ahead of their
# domain's latest sink get delay cells, up to the margin below that sink
# (ns).
set window 0.35
set margin 0.1

# Delay cells, longest first, with their delay at ss_100C_1v60 driving
# about 4.5 fF from the Liberty tables (input slew 0.03 ns); the inputs
# here are slower, which lengthens them a little, so the margin below the
# latest sink stays.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.46
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.32
  sky130_fd_sc_hd__clkbuf_2 0.16
}
set smallest 0.16

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A tree node is a clock buffer or a gate's clock pin; a test mux is
# neither node nor sink.
proc is_node {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([regexp {__(clkbuf|clkdlybuf4s\d+|buf)_\d+$} $master] && $pin eq "A")
    || ([string match *sdlclkp* $master] && $pin eq "CLK")}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Earliest and latest sink arrival below a load pin, kept per pin
proc span {iterm} {
  set key [pin_name $iterm]
  if {[info exists ::span($key)]} {
    return $::span($key)
  }
  if {[is_node $iterm]} {
    set low 1e9
    set high -1e9
    set net [out_net [$iterm getInst]]
    if {$net ne "NULL"} {
      foreach load [loads_of $net] {
        if {[string match *mux2* [[[$load getInst] getMaster] getName]]} {
          continue
        }
        lassign [span $load] a b
        set low [expr {min($low, $a)}]
        set high [expr {max($high, $b)}]
      }
    }
  } else {
    set low [arrival $iterm]
    set high $low
  }
  set ::span($key) [list $low $high]
  return $::span($key)
}

# Delay cells in front of a load pin, longest first, adding up to no more
# than the delay wanted; returns the delay added.
proc add_delay {iterm wanted} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0.0
  foreach {cell delay} $::delay_cells {
    while {$wanted - $added >= $delay} {
      set name "clk_delay_$::delay_count"
      insert_buffer -load_pins [get_pins [pin_name $iterm]] -buffer_cell $cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name "${name}_net"
      incr ::delay_count
      set added [expr {$added + $delay}]
    }
  }
  return $added
}

# Walk down from a net: a load whose sinks all arrive before the band gets
# as much delay as its latest sink allows, and the walk goes on below it
# with that delay counted.
proc balance {net shift latest} {
  foreach load [loads_of $net] {
    if {[string match *mux2* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    lassign [span $load] low high
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    if {$low >= $latest - $::window} {
      continue
    }
    set room [expr {$latest - $::margin - $high}]
    set need [expr {$latest - $::window / 2.0 - $low}]
    set added 0.0
    if {min($room, $need) >= $::smallest} {
      set added [add_delay $load [expr {min($room, $need)}]]
    }
    if {[is_node $load]} {
      set below [out_net [$load getInst]]
      if {$below ne "NULL"} {
        balance $below [expr {$shift + $added}] $latest
      }
    }
  }
}

proc test_mux {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set hops 0} {$hops < 16} {incr hops} {
    set next NULL
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[string match *mux2* [[$inst getMaster] getName]]} {
        return $inst
      }
      set next [out_net $inst]
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  utl::error FLW 981 "No test mux found behind $clock."
}

utl::info FLW 980 "Routed layout: [count_violations]."
eco_begin
set ::delay_count 0
foreach clock {clk_core clk_pkt clk_ts clk_ring} {
  array unset ::span
  set mux [test_mux $clock]
  set root {}
  set low 1e9
  set high -1e9
  foreach load [loads_of [out_net $mux]] {
    lassign [span $load] a b
    set low [expr {min($low, $a)}]
    set high [expr {max($high, $b)}]
  }
  set before $::delay_count
  balance [out_net $mux] 0.0 $high
  utl::info FLW 982 "$clock: sinks at [format %.3f $low] to [format %.3f $high] ns on the extracted wires;\
    [expr {$::delay_count - $before}] delay cells put in front of early branches."
}
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

eco_finish $::env(REPORTS_DIR)/5_balance_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_balance.odb
