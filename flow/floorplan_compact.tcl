# Tsavorite-RGE compact floorplan: logic region, SRAMs around it, pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set margin $::env(MACRO_EDGE_MARGIN)
set halo $::env(MACRO_HALO)
set gap 60.0
set clearance $::env(REGION_MACRO_CLEARANCE)
set half_width $::env(REGION_HALF_WIDTH)
set height $::env(REGION_HEIGHT)

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Move a top edge to the nearest point just above a gcell line, as in the
# row floorplan, so that the gcell over the SRAM stays nearly free.
proc grid_top {top} {
  set pitch $::env(SRAM_GCELL_PITCH)
  set offset $::env(SRAM_TOP_EDGE_OFFSET)
  set steps [expr {round(($top - $offset) / $pitch)}]
  return [expr {round(($steps * $pitch + $offset) * 200) / 200.0}]
}

# Find the history SRAMs by master and path
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_chan\\?\[(\d+)\\?\]\.u_hist_(prompt|tone)} [$inst getName] -> channel kind]} {
    utl::error FLW 905 "Macro [$inst getName] ([[$inst getMaster] getName]) is no history SRAM."
  }
  dict set macros $channel $kind $inst
}
if {[dict size $macros] != 3} {
  utl::error FLW 906 "The compact floorplan holds three channels, and the design has [dict size $macros]."
}
set prompt_width [width_of [dict get $macros 0 prompt]]
set tone_width [width_of [dict get $macros 0 tone]]

# Pick the clock pins' x: the north row is centred on it (tone SRAMs inside,
# prompt SRAMs outside), and the flanks sit beside the region at the south
# edge (channel 2's tone SRAM west, its prompt SRAM east).
set outer_gap $::env(REGION_ROW_GAP)
set row_half [expr {$gap / 2.0 + $tone_width + $outer_gap + $prompt_width}]
set low [expr {max($core_lx + $margin + $row_half,
                   $core_lx + $margin + $tone_width + $clearance + $half_width)}]
set high [expr {min($core_ux - $margin - $row_half,
                    $core_ux - $margin - $prompt_width - $clearance - $half_width)}]
if {$low > $high} {
  utl::error FLW 907 "No clock pin position fits a region of [expr {2 * $half_width}] um between the flank SRAMs and under the north row."
}
set pins_x [expr {round(($low + $high) / 2.0 / 0.46) * 0.46}]
set region_lx [expr {$pins_x - $half_width}]
set region_ux [expr {$pins_x + $half_width}]
set region_uy [expr {$core_ly + $height}]
puts "Clock pins at x [format %.2f $pins_x], region ([format %.2f $region_lx], [format %.2f $core_ly]) to ([format %.2f $region_ux], [format %.2f $region_uy])"

# Place one SRAM with its lower-left corner at (x, y) after orientation
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[to_dbu $x] - [$box xMin]}] [expr {[to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set halo [to_dbu $::env(MACRO_HALO)]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "Placed [$inst getName] at ([format %.3f $x], [format %.3f $y]) $orient"
}

# North row over the region: port 0 (bottom edge, control corner) faces
# down, with each control corner towards the clock pins. The outer pair
# stands lower, on the region's shoulders, so that its clock pins and
# read-data flops come nearer the pins.
set north_bottom [expr {$region_uy + $halo}]
set shoulder_bottom [expr {$core_ly + $::env(REGION_SHOULDER) + $halo}]
set x [expr {$pins_x - $row_half}]
foreach {channel kind orient} {0 prompt MY 0 tone MY 1 tone R0 1 prompt R0} {
  set inst [dict get $macros $channel $kind]
  set bottom [expr {$kind eq "prompt" ? $shoulder_bottom : $north_bottom}]
  set top [grid_top [expr {$bottom + [height_of $inst]}]]
  if {$top < $bottom + [height_of $inst]} {
    set top [expr {$top + $::env(SRAM_GCELL_PITCH)}]
  }
  place_macro $inst $x [expr {$top - [height_of $inst]}] $orient
  set x [expr {$x + [width_of $inst] + ($kind eq "tone" && $channel == 0 ? $gap : $outer_gap)}]
}

# Flanks at the south edge: port 0 on the top edge, control corner towards
# the region
set tone [dict get $macros 2 tone]
set prompt [dict get $macros 2 prompt]
foreach inst [list $tone $prompt] x [list [expr {$region_lx - $clearance - $tone_width}] [expr {$region_ux + $clearance}]] \
    orient {R180 MX} {
  set top [grid_top [expr {$core_ly + $margin + [height_of $inst]}]]
  place_macro $inst $x [expr {$top - [height_of $inst]}] $orient
}

# Corridor edges for the pins
set flank_top [expr {[[[dict get $macros 2 tone] getBBox] yMax] / double($dbu) + $halo}]
set east_flank_top [expr {[[[dict get $macros 2 prompt] getBBox] yMax] / double($dbu) + $halo}]
set north_low [expr {$shoulder_bottom - $halo}]

# Pins: spread a list of ports evenly between two points of one edge
proc spread {names edge from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      west { place_pin -pin_name $name -layer met3 -location [list 0 $along] -pin_size {1.6 0.3} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer met3 -location [list [expr {[$die xMax] / double($dbu)}] $along] -pin_size {1.6 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer met2 -location [list $along 0] -pin_size {0.3 1.6} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer met2 -location [list $along [expr {[$die yMax] / double($dbu)}]] -pin_size {0.3 1.6} -force_to_die_boundary }
    }
    incr index
  }
}

# Ports by pattern, buses from the highest bit down
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" $name -> - index]} {
      lappend found [list $name [expr {$index eq "" ? 0 : $index}]]
    }
  }
  if {![llength $found]} {
    utl::error FLW 908 "No port matches $pattern."
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}

# Packet link on the west edge, in the corridor over the flank SRAM
set west [concat [ports pkt_in_tdata] [ports pkt_in_tkeep] [ports pkt_in_tvalid] [ports pkt_in_tlast] \
  [ports pkt_in_tready] [ports clk_pkt] [ports pkt_out_tready] [ports pkt_out_tvalid] [ports pkt_out_tlast] \
  [ports pkt_out_tdata]]
spread $west west [expr {$flank_top + $halo}] [expr {$north_low - $halo}]

# Time base on the north edge over the corridor, with its clock in the
# middle
set ts_time [ports ts_time]
set north [concat [lrange $ts_time 0 31] [ports clk_ts] [ports ts_tx_epoch] [lrange $ts_time 32 end]]
set ts_span $::env(TS_PIN_SPAN)
spread $north north [expr {$pins_x - $ts_span / 2.0}] [expr {$pins_x + $ts_span / 2.0}]

# clk_core at the region's middle, scan_clk and rst_n on either side of it,
# and the ring east of them
set ring [concat [ports clk_ring] [ports ring_in_sof] [ports ring_in_valid] [ports ring_in_data] \
  [ports ring_out_sof] [ports ring_out_valid] [lreverse [ports ring_out_data]]]
set pitch 10.0
spread [ports scan_clk] south [expr {$pins_x - 1.5 * $pitch}] [expr {$pins_x - 0.5 * $pitch}]
spread [ports clk_core] south [expr {$pins_x - 0.5 * $pitch}] [expr {$pins_x + 0.5 * $pitch}]
spread [concat [ports rst_n] $ring] south [expr {$pins_x + 0.5 * $pitch}] \
  [expr {$pins_x + ([llength $ring] + 1.5) * $pitch}]

# Test ports on the east edge, in the corridor over the flank SRAM
set east [concat [ports scan_mode] [ports scan_en] [ports scan_in] [ports scan_out]]
spread $east east [expr {$east_flank_top + $halo}] [expr {$north_low - $halo}]
