# Tsavorite-RGE clock tree

set block [ord::get_db_block]
set ::clock_cell $::env(CLOCK_CELL)
set ::clock_trunk_nets {}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc output_net {inst} {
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
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc position {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Synthesis names many gates by a number alone, and a Verilog name must
# not begin with a digit, so those get a prefix.
proc short_name {inst} {
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  set name [string trim $name _]
  if {[string is digit [string index $name 0]]} {
    set name "gate_$name"
  }
  return $name
}

proc is_gate {iterm} {
  return [expr {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Put a clock buffer at (x, y) in front of the given loads of a net, or in
# front of all of them, and return the buffer.
proc add_buffer {net name x y {loads {}}} {
  set args [list -buffer_cell $::clock_cell -location [list $x $y] -buffer_name $name -net_name "${name}_net"]
  if {[llength $loads]} {
    lappend args -load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  } else {
    lappend args -net [$net getName]
  }
  set inst [sta::sta_to_db_inst [insert_buffer {*}$args]]
  $inst rename $name
  [output_net $inst] rename "${name}_net"
  move_to $inst $x $y
  return $inst
}

proc add_trunk_buffer {net name x y {loads {}}} {
  set inst [add_buffer $net $name $x $y $loads]
  lappend ::clock_trunk_nets [output_net $inst]
  return $inst
}

# Floorplan figures: the band between the SRAM rows, its centre and the pins
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die_centre_y [expr {[microns [[$block getDieArea] yMax]] / 2.0}]
set band_bottom $core_ly
set band_top $core_uy
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[microns [$box yMax]] < $die_centre_y} {
      set band_bottom [expr {max($band_bottom, [microns [$box yMax]] + $::env(MACRO_HALO))}]
    } else {
      set band_top [expr {min($band_top, [microns [$box yMin]] - $::env(MACRO_HALO))}]
    }
  }
}
set centre [list [expr {[microns [[$block getDieArea] xMax]] / 2.0}] [expr {($band_bottom + $band_top) / 2.0}]]

proc pin_position {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Just inside the core from a pin
proc inside {point} {
  upvar core_lx lx core_ly ly core_ux ux core_uy uy
  lassign $point x y
  return [list [expr {min(max($x, $lx + 6.0), $ux - 6.0)}] [expr {min(max($y, $ly + 6.0), $uy - 6.0)}]]
}

# Find each domain's test mux as the cell that its clock pin drives. The
# core root is the centre of the band, each other root the centre of the
# box around its domain's registers.
set domains {core clk_core pkt clk_pkt ts clk_ts ring clk_ring}
foreach {domain clock} $domains {
  set mux [[lindex [loads_of [[$block findBTerm $clock] getNet]] 0] getInst]
  if {![string match *mux2* [[$mux getMaster] getName]]} {
    utl::error FLW 932 "$clock drives [$mux getName], not a test mux."
  }
  dict set muxes $domain $mux
  if {$domain eq "core"} {
    dict set roots $domain $centre
  } else {
    set xs {}
    set ys {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
    dict set roots $domain [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  }
}

# The core mux stands at the south pins, and its trunk buffer carries the
# clock in one hop to the root at the centre. Every other mux stands at its
# root, and a buffer at each of its two clock pins carries that clock there
# in one hop.
set root_nets {}
lassign [inside [pin_position clk_core]] x y
set mux [dict get $muxes core]
move_to $mux $x $y
set trunk [add_trunk_buffer [output_net $mux] clk_trunk_core [expr {$x + 8.0}] $y]
dict set root_nets core [output_net $trunk]
set scan_net [[$block findBTerm scan_clk] getNet]
lappend ::clock_trunk_nets $scan_net
lassign [inside [pin_position scan_clk]] scan_x scan_y
foreach {domain clock} [lrange $domains 2 end] {
  set mux [dict get $muxes $domain]
  move_to $mux {*}[dict get $roots $domain]
  set net [[$block findBTerm $clock] getNet]
  lappend ::clock_trunk_nets $net
  add_trunk_buffer $net clk_trunk_$domain {*}[inside [pin_position $clock]]
  set scan_y [expr {$scan_y + 2 * 2.72}]
  add_trunk_buffer $scan_net clk_trunk_scan_$domain $scan_x $scan_y [list [$mux findITerm A1]]
  dict set root_nets $domain [output_net $mux]
  lappend ::clock_trunk_nets [output_net $mux]
}
foreach {domain clock} $domains {
  lassign [[dict get $muxes $domain] getLocation] x y
  utl::info FLW 933 "$clock: test mux [[dict get $muxes $domain] getName] at ([format %.1f [microns $x]], [format %.1f [microns $y]])."
}

# Roots: the core trunk drives the channel gates at the centre and a root
# buffer beside them for the rest of the core, each other mux a root buffer
# for its domain.
set row_height 2.72
foreach {domain clock} $domains {
  set net [dict get $root_nets $domain]
  lassign [dict get $roots $domain] x y
  set rest {}
  foreach iterm [loads_of $net] {
    if {[regexp {^u_clock_reset\.g_chan\\?\[(\d+)\\?\]\.u_gate\.u_gate$} [[$iterm getInst] getName] -> channel]} {
      move_to [$iterm getInst] [expr {$x + 10.0}] [expr {$y + ($channel - 1) * 2 * $row_height}]
      dict lappend root_drivers $domain [$iterm getInst]
    } else {
      lappend rest $iterm
    }
  }
  dict lappend root_drivers $domain [add_buffer $net clk_root_$domain [expr {$x - 10.0}] $y $rest]
}

# SRAM gates just outside the keep-out, level with the macros' clock pins
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk0]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  set pin [$clock_pin getBBox]
  set macro [$inst getBBox]
  lassign [position $clock_pin] x y
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set gaps [list \
    west [expr {[$pin xMin] - [$macro xMin]}] east [expr {[$macro xMax] - [$pin xMax]}] \
    south [expr {[$pin yMin] - [$macro yMin]}] north [expr {[$macro yMax] - [$pin yMax]}]]
  set clearance [expr {$::env(MACRO_HALO) + 2.0}]
  switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
    west { set x [expr {[microns [$macro xMin]] - $clearance - 10.0}] }
    east { set x [expr {[microns [$macro xMax]] + $clearance}] }
    south { set y [expr {[microns [$macro yMin]] - $clearance - 3.0}] }
    north { set y [expr {[microns [$macro yMax]] + $clearance}] }
  }
  move_to $gate $x $y
  incr moved
}
utl::info FLW 935 "Placed $moved SRAM clock gates beside the clock pins."

# Estimated load in pF of a group of items {iterm x y cap}, driven from its
# centre or from a given point: pin capacitance and a rectilinear Steiner
# estimate of the wire.
proc group_load {items {from {}}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {max($width + $height, 0.75 * sqrt([llength $items] * $width * $height))}]
  if {[llength $from]} {
    lassign [centroid $items] x y
    set length [expr {$length + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
  }
  set pins [tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 3}]]
  return [expr {$pins + $length * $::env(CLOCK_WIRE_CAP)}]
}

proc centroid {items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
  return [list $x $y]
}

# Split items into compact groups, each within a load, a count and a span
# (width plus height of its box), by halving the longer side of their box.
proc bisect {items load size {from {}} {span {}}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && [group_load $items $from] <= $load && ($span eq "" || $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {[llength $items] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $load $size $from $span] \
    [bisect [lrange $sorted $cut end] $load $size $from $span]]
}

proc item {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_caps($key)]} {
    set ::pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [list $iterm {*}[position $iterm] $::pin_caps($key)]
}

# A twin of a clock driver on the same inputs, which takes over the given
# loads from it.
proc clone_driver {driver name loads} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$clone getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $clone
}

# A gate drives leaf buffers, like a branch buffer. One whose leaves are
# too many or too far apart for it is cloned, one clone for each compact
# group, and each clone stands among its leaves. Returns the gates.
proc build_gate {gate} {
  set net [output_net $gate]
  set sinks {}
  foreach iterm [loads_of $net] {
    if {[is_gate $iterm]} {
      utl::error FLW 937 "[$gate getName] drives another clock gate, [[$iterm getInst] getName]."
    }
    lappend sinks [item $iterm]
  }
  if {[[[lindex $sinks 0 0] getInst] isBlock]} {
    return [list $gate]
  }
  set name [short_name $gate]
  set leaves [build_level $net $name 0 $sinks $::env(CLOCK_LEAF_LOAD) $::env(CLOCK_LEAF_SIZE) {} $::env(CLOCK_LEAF_SPAN)]
  set gates {}
  set index 0
  foreach group [bisect $leaves $::env(CLOCK_GATE_LOAD) $::env(CLOCK_BRANCH_SIZE)] {
    set clone $gate
    if {$index > 0} {
      set clone [clone_driver $gate "${name}_clone_$index" [lmap item $group {lindex $item 0}]]
    }
    move_to $clone {*}[centroid $group]
    lappend gates $clone
    incr index
  }
  incr ::gate_clones [expr {$index - 1}]
  return $gates
}

# One level of buffers in front of groups of a net's loads; returns the
# buffers as items. With a root point, the buffers stand there and carry
# the wire out to their groups.
proc build_level {net name level items load size {root {}} {span {}}} {
  set built {}
  set index 0
  foreach group [bisect $items $load $size $root $span] {
    if {![llength $group]} {
      continue
    }
    set at [expr {[llength $root] ? $root : [centroid $group]}]
    set buffer [add_buffer $net "clk_${name}_l${level}_$index" {*}$at [lmap item $group {lindex $item 0}]]
    lappend built [item [$buffer findITerm A]]
    incr index
  }
  return $built
}

# Every flop below a root driver passes three levels of buffers: root
# buffers beside the root driver that carry the clock out, then branch
# buffers or gates, then leaf buffers. An SRAM's gate has a root buffer of
# its own, which the balance later slows to the flops' arrival. A root driver
# with more root buffers than its fanout gets twins on the same input.
proc build_branch {driver root} {
  set net [output_net $driver]
  set name [short_name $driver]
  set sinks {}
  set gates {}
  set srams {}
  foreach iterm [loads_of $net] {
    if {[is_gate $iterm] && [[[lindex [loads_of [output_net [$iterm getInst]]] 0] getInst] isBlock]} {
      lappend srams [item $iterm]
    } elseif {[is_gate $iterm]} {
      foreach gate [build_gate [$iterm getInst]] {
        lappend gates [item [$gate findITerm CLK]]
      }
    } else {
      lappend sinks [item $iterm]
    }
  }
  set leaves [build_level $net $name 0 $sinks $::env(CLOCK_LEAF_LOAD) $::env(CLOCK_LEAF_SIZE) {} $::env(CLOCK_LEAF_SPAN)]
  set branches [build_level $net $name 1 $leaves $::env(CLOCK_BRANCH_LOAD) $::env(CLOCK_BRANCH_SIZE)]
  set trunks [build_level $net $name 2 [concat $gates $branches] $::env(CLOCK_TRUNK_LOAD) $::env(CLOCK_BRANCH_SIZE) $root]
  lappend trunks {*}[build_level $net $name 2s $srams $::env(CLOCK_TRUNK_LOAD) 1 $root]

  set fanout [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? $::env(CLOCK_GATE_FANOUT) : $::env(CLOCK_ROOT_FANOUT)}]
  set share [expr {([llength $trunks] + $fanout - 1) / $fanout}]
  for {set index 1} {$index < $share} {incr index} {
    set loads [lmap item [lrange $trunks [expr {$index * [llength $trunks] / $share}] \
      [expr {($index + 1) * [llength $trunks] / $share - 1}]] {lindex $item 0}]
    move_to [clone_driver $driver "${name}_twin_$index" $loads] {*}$root
  }
  utl::info FLW 936 "[$driver getName]: [llength $gates] gates, [llength $leaves] leaf, [llength $branches] branch\
    and [llength $trunks] root buffers under $share root drivers."
}

set ::gate_clones 0
set buffers_before [llength [[ord::get_db_block] getInsts]]
foreach {domain clock} $domains {
  lassign [dict get $roots $domain] x y
  foreach driver [dict get $root_drivers $domain] {
    lassign [position [$driver findITerm [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]]] x y
    build_branch $driver [list [expr {$x - 12.0}] $y]
  }
}
# The core trunk gets twins beside it at the pins, each carrying its own
# wire to a share of the root drivers.
set loads [loads_of [output_net $trunk]]
set share [expr {([llength $loads] + $::env(CLOCK_TRUNK_FANOUT) - 1) / $::env(CLOCK_TRUNK_FANOUT)}]
lassign [position [$trunk findITerm A]] x y
for {set index 1} {$index < $share} {incr index} {
  set group [lrange $loads [expr {$index * [llength $loads] / $share}] [expr {($index + 1) * [llength $loads] / $share - 1}]]
  set twin [clone_driver $trunk "clk_trunk_core_$index" $group]
  move_to $twin [expr {$x + 8.0 * $index}] $y
  lappend ::clock_trunk_nets [output_net $twin]
}
utl::info FLW 940 "clk_core: [llength $loads] root drivers under $share trunk buffers."

utl::info FLW 939 "Added [expr {[llength [[ord::get_db_block] getInsts]] - $buffers_before - $::gate_clones}] clock buffers and $::gate_clones gate clones."

# Trunks get double width and spacing.
create_ndr -name clock_trunk -width {met1 0.28 met2 0.28 met3 0.6 met4 0.6} \
  -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Every clock net is built now. The flow's tree builder is pointed at the
# clk_core pin's net, which has the mux as its only sink, and skips it.
set ::env(CTS_ARGS) "-clk_nets [[[$block findBTerm clk_core] getNet] getName]"

# Keep one site free on each side of conb_1, which breaks npc.2 beside some cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
