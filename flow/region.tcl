# Tsavorite-RGE logic region of the compact floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the region from the clk_core pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set region_lx [expr {$pins_x - $::env(REGION_HALF_WIDTH)}]
set region_ux [expr {$pins_x + $::env(REGION_HALF_WIDTH)}]
set region_uy [expr {$core_ly + $::env(REGION_HEIGHT)}]

# Find the north row over the region; no SRAM may stand in it
set north_top $core_ly
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  if {$ly >= $region_uy || ($ly > $core_ly + $::env(REGION_SHOULDER) && ($lx < $region_lx || $ux > $region_ux))} {
    lappend north [list $lx $ly $ux]
    set north_top [expr {max($north_top, $ly - $halo)}]
  } elseif {$ux > $region_lx && $lx < $region_ux} {
    utl::error FLW 909 "[$inst getName] lies inside the logic region."
  }
}
puts "Logic region ([format %.2f $region_lx], [format %.2f $core_ly]) to ([format %.2f $region_ux], [format %.2f $region_uy])"

# Soft blockages around the region keep the logic in it: the global placer
# takes them as fixed cells, while tap cells and repair buffers may still
# stand in them, along the wires from the pins on the other edges.
proc blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  $blockage setSoft
}

# Block both sides, everything over the north row's highest bottom edge,
# and each north SRAM down to its keep-out
blockage $core_lx $core_ly $region_lx $core_uy
blockage $region_ux $core_ly $core_ux $core_uy
blockage $region_lx $north_top $region_ux $core_uy
foreach macro $north {
  lassign $macro lx ly ux
  blockage [expr {max($region_lx, $lx - $halo)}] [expr {$ly - $halo}] [expr {min($region_ux, $ux + $halo)}] $north_top
}
