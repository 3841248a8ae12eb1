# Tsavorite-RGE changes to the routed layout: the steps that the clock
# balance and the repair share. eco_begin records the layout and opens
# incremental global routing; the caller then adds or resizes cells;
# eco_finish legalizes them and routes every net that they touch.

proc count_violations {} {
  return "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations,\
    worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}

# Each net's pins, places and masters, to find the nets that a change touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}

proc eco_begin {} {
  set block [ord::get_db_block]
  array unset ::eco_nets_before
  array unset ::eco_masters_before
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set ::eco_nets_before([$net getName]) [net_signature $net]
    }
  }
  foreach inst [$block getInsts] {
    set ::eco_masters_before([$inst getName]) [[$inst getMaster] getName]
  }
  global_route -start_incremental
}

# The router, run again on the routed layout, cut every clock trunk that
# carries the double-width rule off its driver or a load: 7 nets open and
# 12 minimum-area markers on route-ch3-4, the same with the unchanged cells
# locked, and 2 open with the rule taken off while it ran (runs/eco-ch3-4).
# It routed them whole from nothing in the route stage, so their wires are
# taken off before each run of the router, and it routes them again with
# their rule and the guides of the route stage.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  set trunks 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr trunks
    }
  }
  utl::info FLW 978 "Routing the $trunks clock trunk nets with the double-width rule from nothing."
  set drc_report [dict get $args -output_drc]
  # On a routed block the router can stop with DRT-1231 (a pin without an
  # access point) on a net that the change did not touch: take the wires off
  # the nets at those pins too and route again. Any other stop, or one that
  # names no pin that can be found, stays an error.
  # The router can also end with violations that no iteration clears
  # (route-ch3-11: 385 shorts and spacings from its 18th to its 64th
  # iteration, between rerouted nets, the trunks and wires that it kept).
  # Then the wires of every signal net named in a violation come off, and it
  # routes again. On route-ch3-11 that round ended with the same 385, so the
  # next takes the wires off every signal net and routes the whole block
  # again on its guides, as the closing notes of the sign-off tool give for
  # a repair that the router cannot finish. Violations left after that are
  # an error.
  set clean_rounds 0
  for {set round 1} {1} {incr round} {
    set ::eco_drt_log ""
    if {![catch {tee -variable ::eco_drt_log [list detailed_route {*}$args]} message]} {
      set nets [dict create]
      set violations 0
      set report [open $drc_report]
      foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
          incr violations
        }
        if {[string match "srcs:*" [string trim $line]]} {
          foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets $name $net
            }
          }
        }
      }
      close $report
      if {$violations == 0} {
        return
      }
      incr clean_rounds
      if {$clean_rounds > 2 || [dict size $nets] == 0} {
        utl::error FLW 989 "Detailed route left $violations violations after $clean_rounds rounds ($drc_report)."
      }
      if {$clean_rounds == 2} {
        set nets [dict create]
        foreach net [$block getNets] {
          if {![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
      dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      utl::info FLW 990 "Detailed route left $violations violations: routing [dict size $nets] signal nets again (round $clean_rounds of at most 2)."
      continue
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::eco_drt_log]
    if {$round > 3 || [llength $pins] == 0} {
      utl::error FLW 984 "Detailed route stopped in round $round: $message"
    }
    set freed 0
    foreach {match pin} $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 985 "No instance for the pin $pin that has no access point."
      }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 986 "No net at the pin $pin that has no access point."
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr freed
      utl::info FLW 987 "Pin $pin has no access point: routing its net [[$iterm getNet] getName] again."
    }
    utl::info FLW 988 "Detailed route again (round [expr {$round + 1}]) with $freed more nets freed."
  }
}

proc eco_finish {drc_report} {
  set block [ord::get_db_block]

  # Legalize only the new and resized cells: every unchanged cell is
  # locked, and placed again after. Tie cells stay free, since a locked tie
  # cannot keep its padding from a new neighbour (DPL-0011).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::eco_masters_before($name)] && $::eco_masters_before($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"
        && ![string match sky130_fd_sc_hd__conb_* $::eco_masters_before($name)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  utl::info FLW 977 "Legalized with [llength $locked] unchanged cells locked."

  # Take the wires off every net whose pins changed, and route those again
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists ::eco_nets_before($name)] || $::eco_nets_before($name) ne [net_signature $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  utl::info FLW 972 "Routing $rerouted changed nets again."
  global_route -end_incremental
  global_connect

  set drt_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  eco_detailed_route {*}$drt_args

  # Repair antennas on the rerouted nets, as the flow's router stage does
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_detailed_route {*}$drt_args
  }
  check_antennas -report_file [file rootname $drc_report]_antennas.log

  # Stop on any net the router left open
  if {![design_is_routed]} {
    utl::error FLW 975 "The changed layout has unrouted nets."
  }
}
