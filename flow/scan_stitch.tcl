# Tsavorite-RGE scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc signal_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 921 "[$inst getName] has no pin $pin."
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "The design has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the scan flops by functional clock and edge
set domain {}
set order {}
foreach clock {clk_pkt clk_core clk_ts clk_ring} {
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $domain $inst]} {
        utl::error FLW 923 "[$inst getName] is clocked by two functional clocks."
      }
      dict set domain $inst "$clock $edge"
      dict lappend order "$clock $edge" $inst
    }
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $domain $inst]} {
      utl::error FLW 924 "[$inst getName] has no functional clock."
    }
  }
}

# A flop whose D comes from a port, a tie cell or a flop of another domain,
# through any buffers that repair put in, is the first stage of a
# synchronizer, and no chain may end on it.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while 1 {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[string match sky130_fd_sc_hd__conb* $master]} {
      return 1
    }
    return [expr {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]}]
  }
}

# Order each domain in vertical strips, up one strip and down the next,
# so that neighbours in a chain are neighbours on the die.
set strip [expr {[[$block getCoreArea] dx] / 16}]
set sequence {}
dict for {key insts} $order {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    lappend placed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $placed]] {
    lappend sequence [lindex $entry 0]
  }
}

# Cut the sequence into chains of nearly equal length. No segment of a
# chain, the run of flops of one domain before a lockup latch or the scan
# output, may end on a first stage: a safe flop of the segment is moved to
# its end instead.
proc fix_segment_ends {members domain chain} {
  set end 0
  while {$end < [llength $members]} {
    set start $end
    set key [dict get $domain [lindex $members $start]]
    while {$end + 1 < [llength $members] && [dict get $domain [lindex $members [expr {$end + 1}]]] eq $key} {
      incr end
    }
    if {[first_stage [lindex $members $end] $domain]} {
      set found 0
      for {set index [expr {$end - 1}]} {$index >= $start} {incr index -1} {
        set other [lindex $members $index]
        if {![first_stage $other $domain]} {
          set members [linsert [lreplace $members $index $index] $end $other]
          set found 1
          break
        }
      }
      if {!$found} {
        utl::error FLW 925 "Chain $chain has a segment of $key that can only end on a synchronizer's first stage."
      }
    }
    incr end
  }
  return $members
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($flops - $start) / ($chain_count - $chain)}]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  lappend chains [fix_segment_ends $members $domain $chain]
}

# Stitch: scan_in to the first SCD, Q to the next SCD, with a lockup latch
# where the clock changes, and the last Q gated by scan_mode to scan_out.
set scan_en [port_net scan_en]
set scan_mode [port_net scan_mode]
set lockups 0
set chain 0
foreach members $chains {
  set previous ""
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_en
    if {$previous eq ""} {
      [$inst findITerm SCD] connect [port_net "scan_in\[$chain\]"]
    } elseif {[dict get $domain $previous] eq [dict get $domain $inst]} {
      [$inst findITerm SCD] connect [signal_net $previous Q]
    } else {
      # Hold the shifted bit for half a cycle of the launching clock, so
      # that skew between the two trees cannot race it.
      set falling [expr {[lindex [dict get $domain $previous] 1] eq "fall"}]
      set latch [add_cell [expr {$falling ? "sky130_fd_sc_hd__dlxtp_1" : "sky130_fd_sc_hd__dlxtn_1"}] \
        "scan_lockup_${chain}_$lockups" $previous]
      [$latch findITerm D] connect [signal_net $previous Q]
      [$latch findITerm [expr {$falling ? "GATE" : "GATE_N"}]] connect [signal_net $previous CLK]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $latched
      [$inst findITerm SCD] connect $latched
      incr lockups
    }
    set previous $inst
  }

  # Replace the tie behind scan_out, through any port buffer, by the gate.
  set out [port_net "scan_out\[$chain\]"]
  while 1 {
    set source ""
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source ne "" && [string match sky130_fd_sc_hd__buf_* [[[$source getInst] getMaster] getName]]} {
      set out [[[$source getInst] findITerm A] getNet]
      continue
    }
    break
  }
  if {$source ne ""} {
    set tie [$source getInst]
    if {![string match sky130_fd_sc_hd__conb* [[$tie getMaster] getName]]} {
      utl::error FLW 929 "scan_out\[$chain\] is driven by [$tie getName], not by a tie."
    }
    $source disconnect
    set used [lmap other [$tie getITerms] {expr {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}}}]
    if {1 ni $used} {
      odb::dbInst_destroy $tie
    }
  }
  set gate [add_cell sky130_fd_sc_hd__and2_1 "scan_out_gate_$chain" $previous]
  [$gate findITerm A] connect [signal_net $previous Q]
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm X] connect $out
  utl::info FLW 926 "Chain $chain: [llength $members] flops from [[lindex $members 0] getName] to [$previous getName]."
  incr chain
}
dict for {key insts} $order {
  utl::info FLW 927 "Domain $key: [llength $insts] scan flops."
}
utl::info FLW 928 "Stitched $flops flops into $chain_count chains with $lockups lockup latches."
