# Tsavorite-RGE repair on the routed layout

# Read the routed wires, extracted beforehand in a session of their own
read_spef $::env(RESULTS_DIR)/5_2_route.spef
set_propagated_clock [all_clocks]

# Restrict the cells as the flow's repair stages do. This session starts
# without it, and the repair then chose probec_p_8, whose pins lie on met5.
set_dont_use $::env(DONT_USE_CELLS)

proc count_violations {} {
  return "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations,\
    worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}
utl::info FLW 970 "Routed layout: [count_violations]."

# Record each net's pins, places and masters, to find the nets that the
# repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before([$net getName]) [net_signature $net]
  }
}

# Repair slew and capacitance on placement estimates with a wide margin,
# inside incremental routing so that the router routes every new net. The
# resizer ignores the SPEF and falls back to wire-load models, which left
# the worst net of route-ch3-2 at 2.4 ns. Repaired outside incremental
# routing (run route-ch3-3), the new nets got no global route and stayed
# open.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20

# Mend any setup or hold miss that the repair left
repair_timing -setup_margin 0.0 -hold_margin 0.01

# A long wire into an SRAM input that the diodes could not mend gets a
# buffer beside the pin, which leaves a short wire on the macro's gate.
set antenna_report $::env(REPORTS_DIR)/eco_antennas_before.log
check_antennas -report_file $antenna_report
set source [open $antenna_report]
set buffered 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((sky130_sram_\S+)\)} $line -> inst_name pin_name -]} {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y - [$macro yMin] / double($dbu) < [$macro yMax] / double($dbu) - $y} {
      set y [expr {[$macro yMin] / double($dbu) - $::env(MACRO_HALO) - 3.0}]
    } else {
      set y [expr {[$macro yMax] / double($dbu) + $::env(MACRO_HALO) + 3.0}]
    }
    insert_buffer -load_pins [get_pins "[$inst getName]/$pin_name"] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list $x $y] -buffer_name "antenna_buffer_$buffered" -net_name "antenna_buffer_${buffered}_net"
    incr buffered
  }
}
close $source
utl::info FLW 971 "Put $buffered buffers beside SRAM inputs with antenna violations."

# Legalize the new and resized cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed, and route those again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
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

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$drt_args

# Repair antennas on the rerouted nets, as the flow's router stage does
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log

# Stop on any net the router left open
if {![design_is_routed]} {
  utl::error FLW 975 "The repaired layout has unrouted nets."
}
