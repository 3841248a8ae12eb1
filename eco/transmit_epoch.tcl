# Transmit-epoch ECO on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(RGE_ROOT)/flow/eco_common.tcl
source $::env(RGE_ROOT)/flow/routing_layers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record where every start cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Take off the metal fill, which the finishing stage draws again
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
utl::info FLW 1001 "Took off [llength $fills] metal fill shapes."

# Find the epoch register and its nets
set epoch [$block findInst {u_epoch_time.epoch_q$_DFF_PN0_}]
if {$epoch eq "NULL"} {
  utl::error FLW 1002 "No register u_epoch_time.epoch_q in the start database."
}
set epoch_net [[$epoch findITerm Q] getNet]
set clock_net [[$epoch findITerm CLK] getNet]
set reset_net [[$epoch findITerm RESET_B] getNet]
set scan_enable_net [[$epoch findITerm SCE] getNet]
lassign [$epoch getLocation] epoch_x epoch_y
utl::info FLW 1003 "epoch_q at ([expr {$epoch_x / double($dbu)}], [expr {$epoch_y / double($dbu)}]) um drives\
  [llength [$epoch_net getITerms]] pins on [$epoch_net getName]."

eco_begin

# Free a place of a cell's width in filler cells near a point, and return
# it with the fillers it takes. A run of abutting fillers whose widths add
# up to the cell's exactly comes first, so that no new filler is needed.
proc free_place {master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set rows [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) < 60000 && abs($inst_y - $y) < 40000
        && [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      dict lappend rows $inst_y [list $inst_x $inst]
    }
  }
  set best {}
  set best_cost 1e18
  dict for {row_y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
      set start [lindex $cells $first 0]
      set end $start
      set run {}
      foreach cell [lrange $cells $first end] {
        lassign $cell cell_x cell_inst
        if {$cell_x != $end || $end - $start >= $width} {
          break
        }
        set end [expr {$end + [[$cell_inst getMaster] getWidth]}]
        lappend run $cell_inst
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start - $x) + abs($row_y - $y) + ($end - $start == $width ? 0 : 1e9)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $start $row_y [[lindex $run 0] getOrient] $run]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1004 "No place of [$master getName]'s width in filler cells near ($x, $y)."
  }
  return $best
}

# Place a new cell in filler cells near a point
proc place_new {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [free_place $master $x $y] place_x place_y orient fillers
  foreach filler $fillers {
    lappend ::removed_fillers "[$filler getName] [[$filler getMaster] getName]"
    odb::dbInst_destroy $filler
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  utl::info FLW 1005 "Placed $name ($master_name) at ([expr {$place_x / 1000.0}], [expr {$place_y / 1000.0}]) um\
    in place of [llength $fillers] filler cells."
  return $inst
}

set ::removed_fillers {}

# Place the last-level register beside epoch_q and the edge gate beside both
set last [place_new sky130_fd_sc_hd__sdfrtp_1 {u_epoch_time.epoch_last$_DFF_PN0_} $epoch_x $epoch_y]
set edge [place_new sky130_fd_sc_hd__and2b_4 u_epoch_time.epoch_edge_gate $epoch_x [expr {$epoch_y - 2720}]]

# Move every load of epoch_q but the scan chain onto the edge gate's output
set start_net [odb::dbNet_create $block u_epoch_time.epoch_start]
set last_net [odb::dbNet_create $block u_epoch_time.epoch_last]
set scan_next {}
set moved 0
foreach iterm [$epoch_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend scan_next $iterm
    continue
  }
  $iterm disconnect
  $iterm connect $start_net
  incr moved
}
utl::info FLW 1006 "Moved $moved loads of [$epoch_net getName] onto [$start_net getName]."

# Connect the register: epoch_q's value one edge later, on epoch_q's own
# clock leaf, reset and scan enable
[$last findITerm D] connect $epoch_net
[$last findITerm CLK] connect $clock_net
[$last findITerm RESET_B] connect $reset_net
[$last findITerm SCE] connect $scan_enable_net
[$last findITerm Q] connect $last_net

# Connect the gate: a pulse starts where epoch_q is 1 and was 0 an edge before
[$edge findITerm B] connect $epoch_net
[$edge findITerm A_N] connect $last_net
[$edge findITerm X] connect $start_net

# Stitch the register into epoch_q's scan chain, right after epoch_q
if {[llength $scan_next] != 1} {
  utl::error FLW 1007 "epoch_q feeds [llength $scan_next] scan inputs, not one."
}
[$last findITerm SCD] connect $epoch_net
set next_iterm [lindex $scan_next 0]
$next_iterm disconnect
$next_iterm connect $last_net
utl::info FLW 1008 "Stitched the register in after epoch_q, before [[$next_iterm getInst] getName]."

# Connect the supply pins
global_connect

# Check that the new cells stand legally and that no start cell moved
check_placement -verbose
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne
      [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    utl::warn FLW 1009 "Start cell $name moved or changed."
    incr moved_cells
  }
}
if {$moved_cells} {
  utl::error FLW 1010 "$moved_cells start cells moved or changed."
}

# Route the changed nets again
set rerouted {}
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
    lappend rerouted $name
  }
}
utl::info FLW 1011 "Routing [llength $rerouted] changed nets again: [join $rerouted {, }]."
global_route -end_incremental

# Route the changed nets. The router, run again on a routed layout, cuts
# the clock trunks that carry the double-width rule off a pin (runs/eco-ch3-4),
# and laying them again from their guides, as the flow's repair stage does,
# moved setup and hold by up to 0.74 ps (runs/eco-ch3-12). So the trunks'
# wires are kept: encoded as FIXED, which the router leaves as they are, and
# taken off their rule while it runs, so that eco_detailed_route does not
# lay them again. Any trunk whose wire the route changed stops the script.
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
set drt_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
source $::env(RGE_ROOT)/eco/trunk_wires.tcl
keep_trunk_wires
set trunk_rules [dict create]
foreach name [dict keys $::kept_trunks] {
  set net [$block findNet $name]
  dict set trunk_rules $name [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
eco_detailed_route {*}$drt_args

# Repair antennas on the rerouted nets, as the flow's router stage does
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
# The trunks get their rule and their first encoding back
dict for {name rule} $trunk_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
restore_trunk_wires
if {![design_is_routed]} {
  utl::error FLW 1012 "The changed layout has unrouted nets."
}

# Fill any sites left open and connect the new cells' supplies
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# List the changes
set report [open $::env(REPORTS_DIR)/5_eco_changes.txt w]
puts $report "added [$last getName] sky130_fd_sc_hd__sdfrtp_1 at [$last getLocation]"
puts $report "added [$edge getName] sky130_fd_sc_hd__and2b_4 at [$edge getLocation]"
puts $report "new filler cells [expr {[llength [$block getInsts]] - $before}]"
foreach filler $::removed_fillers {
  puts $report "removed filler $filler"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report
utl::info FLW 1013 "Removed [llength $::removed_fillers] filler cells, added 2 cells and\
  [expr {[llength [$block getInsts]] - $before}] filler cells, rerouted [llength $rerouted] nets."

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
