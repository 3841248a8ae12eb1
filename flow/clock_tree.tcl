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

# Check the root gate twin option of each domain
set twin_options [dict create core $::env(CLOCK_ROOT_GATE_TWINS_CORE) pkt $::env(CLOCK_ROOT_GATE_TWINS_PKT) \
  ts root ring root]
if {[dict get $twin_options core] ni {root out feed region matched}} {
  utl::error FLW 945 "CLOCK_ROOT_GATE_TWINS_CORE is [dict get $twin_options core], not root, out, feed, region or matched."
}
# Feeder pairs are placed along the core trunk, which no other domain has.
if {[dict get $twin_options pkt] ni {root out matched}} {
  utl::error FLW 946 "CLOCK_ROOT_GATE_TWINS_PKT is [dict get $twin_options pkt], not root, out or matched."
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

# Roots. Every root gate (a gate of the clock wrapper inside the clock and
# reset unit, on a test mux's output or the core trunk, whose own loads are
# no SRAM) stands at its domain's root beside a root buffer, which takes the
# rest of the domain.
set row_height 2.72
foreach {domain clock} $domains {
  set net [dict get $root_nets $domain]
  lassign [dict get $roots $domain] x y
  set rest {}
  set index 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_gate $iterm] && [string match u_clock_reset.* [$inst getName]]
        && ![[[lindex [loads_of [output_net $inst]] 0] getInst] isBlock]} {
      move_to $inst [expr {$x + 10.0}] [expr {$y + ($index - 3) * 2 * $row_height}]
      dict lappend root_drivers $domain $inst
      incr index
    } else {
      lappend rest $iterm
    }
  }
  dict lappend root_drivers $domain [add_buffer $net clk_root_$domain [expr {$x - 10.0}] $y $rest]
  if {$index > 0} {
    utl::info FLW 934 "$clock: $index root gates found on [$net getName]."
  }
  # A test mux with root gates on its own output drives their twins as well
  # as the root buffers, so it gets the stronger size. The core mux drives
  # only the trunk twins beside it; it gets CLOCK_CORE_MUX_CELL where that
  # is set (the trials) and keeps the RTL's mux2_4 otherwise.
  set cell [expr {$domain eq "core" ? $::env(CLOCK_CORE_MUX_CELL) : ($index > 0 ? $::env(CLOCK_ROOT_MUX_CELL) : "")}]
  if {$cell ne ""} {
    set mux [dict get $muxes $domain]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || ![$mux swapMaster $master]} {
      utl::error FLW 947 "Cannot make [$mux getName] a $cell."
    }
    utl::info FLW 948 "$clock: test mux [$mux getName] sized to $cell."
  }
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
proc group_load {items {from {}} {cap {}}} {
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
  return [expr {$pins + $length * ($cap eq "" ? $::env(CLOCK_WIRE_CAP) : $cap)}]
}

proc centroid {items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
  return [list $x $y]
}

# Split items into compact groups, each within a load, a count and a span
# (width plus height of its box), by halving the longer side of their box.
proc bisect {items load size {from {}} {span {}} {cap {}}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && [group_load $items $from $cap] <= $load && ($span eq "" || $width + $height <= $span)} {
    return [list $items]
  }
  # Cut at a whole number of full groups, so that a split by count alone
  # leaves no small remainders.
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set count [llength $items]
  set cut [expr {$count / 2}]
  if {$count > $size} {
    set parts [expr {($count + $size - 1) / $size}]
    set cut [expr {min($count - 1, $size * (($parts + 1) / 2))}]
  }
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $load $size $from $span $cap] \
    [bisect [lrange $sorted $cut end] $load $size $from $span $cap]]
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

# A gate drives its flops directly, with no leaf buffer below it. A gate
# with more flops than one drive can take is cloned, one clone for each
# compact group, and each clone stands at the centre of its flops. Returns
# the gates.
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
  set gates {}
  set index 0
  foreach group [bisect $sinks $::env(CLOCK_GATE_LOAD) $::env(CLOCK_GATE_SIZE) {} $::env(CLOCK_LEAF_SPAN)] {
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

# Point at a given distance from a start point towards an end point, along
# the vertical leg first and then the horizontal one
proc towards {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dy [expr {abs($y1 - $y0)}]
  if {$distance <= $dy} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
  }
  set rest [expr {min($distance - $dy, abs($x1 - $x0))}]
  return [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
}

# One level of buffers in front of groups of a net's loads; returns the
# buffers as items. Each buffer stands at its group's centre, or with a
# root point, as near the root as its load allows: a group whose wire from
# the root would take the buffer over the load gets its buffer out along
# the way, so that the root driver carries the rest of that wire.
proc build_level {net name level items load size {root {}} {span {}} {reach {}}} {
  set built {}
  set index 0
  foreach group [bisect $items $load $size {} $span] {
    if {![llength $group]} {
      continue
    }
    set at [centroid $group]
    if {[llength $root]} {
      set distance [expr {abs([lindex $at 0] - [lindex $root 0]) + abs([lindex $at 1] - [lindex $root 1])}]
      set free [expr {max(0.0, ($reach - [group_load $group]) / $::env(CLOCK_WIRE_CAP))}]
      set at [towards $root $at [expr {max(0.0, $distance - $free)}]]
    }
    set buffer [add_buffer $net "clk_${name}_l${level}_$index" {*}$at [lmap item $group {lindex $item 0}]]
    lappend built [item [$buffer findITerm A]]
    incr index
  }
  return $built
}

# Every flop below a root driver passes two levels: a leaf buffer or a
# gate at the centre of its flops, and a branch buffer that carries the
# clock out from the root to a compact group of them. Gates and leaf
# buffers get branch buffers of their own, because a gate is about 0.2 ns
# slower than a leaf buffer and the balance works on whole branches. An SRAM's gate has a
# branch buffer of its own, which the balance later slows to the flops'
# arrival. The root driver gets twins on the same inputs, one for each
# compact group of branch buffers within its load and fanout.
proc build_branch {driver root twins} {
  set net [output_net $driver]
  set name [short_name $driver]
  set is_root_gate [string match *sdlclkp* [[$driver getMaster] getName]]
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
  if {$is_root_gate && $twins eq "out"} {
    build_gate_twins $driver $gates $leaves $srams
    return
  }
  if {$is_root_gate && $twins eq "feed"} {
    build_gate_feeders $driver $gates $leaves $srams $root
    return
  }

  # A root gate drives no long wire, so its branch buffers stay at the root.
  set reach [expr {$is_root_gate ? 1e9 : $::env(CLOCK_BRANCH_LOAD)}]
  set branches [build_level $net $name 1 $gates $::env(CLOCK_GROUP_LOAD) $::env(CLOCK_BRANCH_SIZE) \
    $root $::env(CLOCK_GROUP_SPAN) $reach]
  lappend branches {*}[build_level $net $name 1b $leaves $::env(CLOCK_GROUP_LOAD) $::env(CLOCK_BRANCH_SIZE) \
    $root $::env(CLOCK_GROUP_SPAN) $reach]
  foreach sram $srams {
    lappend branches {*}[build_level $net $name 1s_[llength $branches] [list $sram] 1.0 1 $root {} $reach]
  }

  if {$is_root_gate} {
    set groups [bisect $branches $::env(CLOCK_ROOT_GATE_LOAD) $::env(CLOCK_GATE_FANOUT) $root]
  } else {
    set groups [bisect $branches $::env(CLOCK_ROOT_LOAD) $::env(CLOCK_ROOT_FANOUT) $root]
  }
  set index 0
  foreach group $groups {
    if {$index > 0} {
      move_to [clone_driver $driver "${name}_twin_$index" [lmap item $group {lindex $item 0}]] {*}$root
    }
    incr index
  }
  utl::info FLW 936 "[$driver getName]: [llength $gates] gates, [llength $leaves] leaf and [llength $branches]\
    branch buffers under [llength $groups] root drivers."
}

# Compact branch groups of a root gate's gates, leaf buffers and SRAM
# gates, as a list of tag and group
proc branch_groups {gates leaves srams} {
  set groups {}
  foreach {tag items load size span} [list 1 $gates $::env(CLOCK_GROUP_LOAD) $::env(CLOCK_BRANCH_SIZE) $::env(CLOCK_GROUP_SPAN) \
      1b $leaves $::env(CLOCK_GROUP_LOAD) $::env(CLOCK_BRANCH_SIZE) $::env(CLOCK_GROUP_SPAN)] {
    foreach group [bisect $items $load $size {} $span] {
      if {[llength $group]} {
        lappend groups $tag $group
      }
    }
  }
  foreach sram $srams {
    lappend groups 1s [list $sram]
  }
  return $groups
}

# Clusters of up to CLOCK_GATE_FANOUT branch groups within CLOCK_TWIN_SPAN,
# each point being the group's number and centre. Count and span only: the
# load at a cluster is the branch buffers beside its centre.
proc branch_clusters {groups} {
  set points {}
  foreach {tag group} $groups {
    lappend points [list [llength $points] {*}[centroid $group] 0.0]
  }
  return [bisect $points 1e9 $::env(CLOCK_GATE_FANOUT) {} $::env(CLOCK_TWIN_SPAN)]
}

# A branch buffer for one group, as near a cluster's centre as its load
# allows
proc add_branch {net name tag group at} {
  lassign [centroid $group] x y
  set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
  set free [expr {max(0.0, ($::env(CLOCK_BRANCH_LOAD) - [group_load $group]) / $::env(CLOCK_WIRE_CAP))}]
  set count [dict get $::branch_counts $tag]
  dict incr ::branch_counts $tag
  return [add_buffer $net "clk_${name}_l${tag}_$count" {*}[towards $at [list $x $y] [expr {max(0.0, $distance - $free)}]] \
    [lmap item $group {lindex $item 0}]]
}

# Root gate twins out at their branches. Each twin stands at its cluster's
# centre and each branch buffer as near its twin as its load allows, so no
# gate drives a long wire and the branch wires start near their flops.
proc build_gate_twins {driver gates leaves srams} {
  set net [output_net $driver]
  set name [short_name $driver]
  set groups [branch_groups $gates $leaves $srams]
  set clusters [branch_clusters $groups]
  set ::branch_counts [dict create 1 0 1b 0 1s 0]
  set index 0
  foreach cluster $clusters {
    set at [centroid $cluster]
    set twin $driver
    if {$index > 0} {
      set twin [clone_driver $driver "${name}_twin_$index" {}]
    }
    move_to $twin {*}$at
    set twin_net [output_net $twin]
    foreach point $cluster {
      set number [lindex $point 0]
      set buffer [add_branch $net $name {*}[lrange $groups [expr {2 * $number}] [expr {2 * $number + 1}]] $at]
      if {$twin ne $driver} {
        set pin [$buffer findITerm A]
        $pin disconnect
        $pin connect $twin_net
      }
    }
    incr index
  }
  utl::info FLW 941 "[$driver getName]: [llength $gates] gates, [llength $leaves] leaf and [expr {[llength $groups] / 2}]\
    branch buffers under [llength $clusters] twins out at their branches."
}

# A twin of the root gate in front of a feeder buffer for each compact
# group of branch clusters within the root load. The branch buffers stand
# at their clusters, as under twins out at their branches, so the long
# wires are the feeders' and all of them hang behind the gates. The pairs
# are placed along the trunk once every root gate is built.
proc build_gate_feeders {driver gates leaves srams root} {
  set net [output_net $driver]
  set name [short_name $driver]
  set groups [branch_groups $gates $leaves $srams]
  set ::branch_counts [dict create 1 0 1b 0 1s 0]
  set clusters {}
  foreach cluster [branch_clusters $groups] {
    set at [centroid $cluster]
    set pins {}
    foreach point $cluster {
      set number [lindex $point 0]
      set buffer [add_branch $net $name {*}[lrange $groups [expr {2 * $number}] [expr {2 * $number + 1}]] $at]
      lappend pins [$buffer findITerm A]
    }
    set cap [expr {[llength $pins] * [lindex [item [lindex $pins 0]] 3]}]
    lappend clusters [list $pins {*}$at $cap]
  }

  # One twin and one feeder for each group of clusters within the root load
  set feeds [bisect $clusters $::env(CLOCK_ROOT_LOAD) $::env(CLOCK_ROOT_FANOUT) $root]
  set index 0
  foreach feed $feeds {
    set loads [concat {*}[lmap cluster $feed {lindex $cluster 0}]]
    set twin $driver
    if {$index > 0} {
      set twin [clone_driver $driver "${name}_twin_$index" $loads]
    }
    set feeder [add_buffer [output_net $twin] "clk_${name}_feed_$index" {*}$root $loads]
    # A feeder carries a long wire, which can take the double-width rule
    if {$::env(CLOCK_FEED_NDR)} {
      lappend ::clock_trunk_nets [output_net $feeder]
    }
    lappend ::feed_pairs [list $twin $feeder {*}[centroid $feed]]
    incr index
  }
  utl::info FLW 943 "[$driver getName]: [llength $gates] gates, [llength $leaves] leaf and [expr {[llength $groups] / 2}]\
    branch buffers in [llength $clusters] clusters under [llength $feeds] twins and feeders."
}

# The core tree by regions (a trial, runs tree-ch3-8 and tree-ch3-9).
# Every core sink passes the same four cells below the test mux: a trunk
# twin at the pins, a twin of its root driver (a root gate, or the root
# buffer for the free sinks), a branch buffer, and a leaf buffer or gate at
# the sinks. The regions are compact parts of all the core's leaves, each
# within CLOCK_REGION_SPAN (width plus height) and CLOCK_REGION_LEAVES. In
# each region every root driver that has leaves there gets twins at the
# centre, each within its load and fanout, and the twins drive branch
# buffers beside them. Each branch buffer carries the clock out to a
# compact group of leaves within CLOCK_BRANCH_LOAD, its wire from the
# centre included. The region's twins get trunk twins of their own at the
# pins, at most CLOCK_TRUNK_TWINS each, which carry the clock out to them
# on the double-width rule, or with CLOCK_REGION_BUFFER to region buffers
# in front of them. So no gate drives a long wire, no feeder is needed,
# and every gate twin stands among the branches that it stops.
proc build_core_regions {drivers trunk} {
  set leaves {}
  foreach driver $drivers {
    set net [output_net $driver]
    set name [short_name $driver]
    set sinks {}
    set gates {}
    foreach iterm [loads_of $net] {
      if {[is_gate $iterm] && [[[lindex [loads_of [output_net [$iterm getInst]]] 0] getInst] isBlock]} {
        lappend gates [item $iterm]
      } elseif {[is_gate $iterm]} {
        foreach gate [build_gate [$iterm getInst]] {
          lappend gates [item [$gate findITerm CLK]]
        }
      } else {
        lappend sinks [item $iterm]
      }
    }
    set built [build_level $net $name 0 $sinks $::env(CLOCK_LEAF_LOAD) $::env(CLOCK_LEAF_SIZE) {} $::env(CLOCK_LEAF_SPAN)]
    foreach item [concat $gates $built] {
      lappend leaves [list {*}$item $driver]
    }
  }

  set regions [bisect $leaves 1e9 $::env(CLOCK_REGION_LEAVES) {} $::env(CLOCK_REGION_SPAN)]
  set pins [pin_position clk_core]
  set branch_count 0
  set used {}
  set twin_count 0
  lassign [position [$trunk findITerm A]] trunk_x trunk_y
  set index 0
  set region_index 0
  foreach region $regions {
    set centre [centroid $region]
    set by_driver [dict create]
    foreach leaf $region {
      dict lappend by_driver [lindex $leaf 4] $leaf
    }
    set twins {}
    dict for {driver group} $by_driver {
      set is_root_gate [string match *sdlclkp* [[$driver getMaster] getName]]
      set name [short_name $driver]
      set branches {}
      foreach branch [bisect $group $::env(CLOCK_BRANCH_LOAD) $::env(CLOCK_BRANCH_SIZE) $centre $::env(CLOCK_GROUP_SPAN)] {
        if {[llength $branch]} {
          set buffer [add_buffer [output_net $driver] "clk_${name}_l1_$branch_count" {*}$centre \
            [lmap leaf $branch {lindex $leaf 0}]]
          incr branch_count
          lappend branches [item [$buffer findITerm A]]
        }
      }
      if {$is_root_gate} {
        set groups [bisect $branches $::env(CLOCK_ROOT_GATE_LOAD) $::env(CLOCK_REGION_GATE_FANOUT)]
      } else {
        set groups [bisect $branches $::env(CLOCK_REGION_ROOT_LOAD) $::env(CLOCK_REGION_ROOT_FANOUT)]
      }
      foreach group $groups {
        if {[dict exists $used $driver]} {
          set twin [clone_driver $driver "${name}_twin_[dict get $used $driver]" {}]
        } else {
          set twin $driver
        }
        dict incr used $driver
        move_to $twin {*}$centre
        set twin_net [output_net $twin]
        foreach branch $group {
          set pin [lindex $branch 0]
          $pin disconnect
          $pin connect $twin_net
        }
        lappend twins [item [$twin findITerm [expr {$is_root_gate ? "CLK" : "A"}]]]
        incr twin_count
      }
    }
    # With region buffers, the trunk ends on clock buffers at the centre,
    # each in front of a group of the region's twins within
    # CLOCK_REGION_BUFFER_LOAD, so that the long trunk wire carries no
    # twin pins and the twins see a sharp edge.
    if {$::env(CLOCK_REGION_BUFFER)} {
      set region_buffers {}
      foreach group [bisect $twins $::env(CLOCK_REGION_BUFFER_LOAD) $::env(CLOCK_ROOT_FANOUT)] {
        set buffer [clone_driver $trunk "clk_region_core_${index}_[llength $region_buffers]" {}]
        move_to $buffer {*}$centre
        foreach twin $group {
          set pin [lindex $twin 0]
          $pin disconnect
          $pin connect [output_net $buffer]
        }
        lappend region_buffers [item [$buffer findITerm A]]
      }
      set twins $region_buffers
    }
    # Trunk twins side by side at the pins, each for at most
    # CLOCK_TRUNK_TWINS of the region's twins, the first being the trunk
    # itself, whose net all the twins are on until they are moved.
    foreach group [bisect $twins 1e9 $::env(CLOCK_TRUNK_TWINS)] {
      if {$index == 0} {
        set trunk_net [output_net $trunk]
      } else {
        set trunk_twin [clone_driver $trunk "clk_trunk_core_$index" {}]
        move_to $trunk_twin [expr {$trunk_x + 8.0 * ($index % 8)}] [expr {$trunk_y + 2 * 2.72 * ($index / 8)}]
        set trunk_net [output_net $trunk_twin]
        lappend ::clock_trunk_nets $trunk_net
      }
      foreach twin $group {
        set pin [lindex $twin 0]
        $pin disconnect
        $pin connect $trunk_net
      }
      utl::info FLW 953 "clk_core region $region_index trunk $index: [llength $region] leaves around\
        ([join [lmap v $centre {format %.0f $v}] {, }]), [llength $group] twins, load [format %.3f [group_load $group $pins]] pF\
        estimated."
      incr index
    }
    incr region_index
  }
  utl::info FLW 954 "clk_core: [llength $leaves] leaves in [llength $regions] regions, $branch_count branch\
    buffers, $twin_count root driver twins under $index trunk buffers."
}

# The test-enable net of the synthesis gate nearest a point. A gate held
# open takes its SCE from there, because scan_en itself reaches the gates
# only through the buffers that placement put in, and some hundred more
# loads on the port's own net held its slew far over the limit.
proc nearest_test_enable {x y} {
  if {![info exists ::test_enables]} {
    set ::test_enables {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} {
          lappend ::test_enables [list {*}[position [$inst findITerm SCE]] $net]
        }
      }
    }
  }
  set best ""
  set best_distance 1e12
  foreach entry $::test_enables {
    lassign $entry gate_x gate_y net
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A clock gate held open (GATE from a tie cell, SCE on scan_en) in front of
# the given loads of a clock net. It stands where a free path needs the
# same cell as a gated one.
proc add_open_gate {clock_net name x y loads} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)] $name]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SCE] connect [nearest_test_enable $x $y]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$gate findITerm GCLK] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  move_to $gate $x $y
  lappend ::open_gates $gate
  return $gate
}

# A point at a distance from a start point towards an end point, in a
# straight line, kept inside the core
proc out_towards {from to distance} {
  set core [[ord::get_db_block] getCoreArea]
  set lx [microns [$core xMin]]
  set ly [microns [$core yMin]]
  set ux [microns [$core xMax]]
  set uy [microns [$core yMax]]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {max(1.0, hypot($x1 - $x0, $y1 - $y0))}]
  set step [expr {min($distance, $length) / $length}]
  set x [expr {$x0 + ($x1 - $x0) * $step}]
  set y [expr {$y0 + ($y1 - $y0) * $step}]
  return [list [expr {min(max($x, $lx + 6.0), $ux - 6.0)}] [expr {min(max($y, $ly + 6.0), $uy - 6.0)}]]
}

# A domain's tree with paths matched by kind (runs tree-ch3-11 on). Every
# sink passes the same cells below the test mux: a root twin beside the
# mux (a twin of its root gate, or for the free root a gate held open), a
# trunk buffer beside its twin, and a leaf gate at its flops (a synthesis
# gate clone, an SRAM gate, or for flops without a gate a gate held open).
# Each trunk carries its wire out to a compact group of one root driver's
# leaf gates within CLOCK_TRUNK_LOAD, its wire from the mux included, so a
# far group gets fewer leaves. A closed root gate stops its trunks as well
# as its leaves. Each twin drives at most CLOCK_TWIN_TRUNKS trunks and each
# mux at most CLOCK_MUX_TWINS twins; the mux gets twins on its own inputs.
proc build_matched {domain drivers mux clock_net} {
  set block [ord::get_db_block]
  set mux_net [output_net $mux]
  set from [position [$mux findITerm X]]

  # Hang every root driver on the mux itself
  foreach driver $drivers {
    set pin [$driver findITerm [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {[$pin getNet] ne $mux_net} {
      $pin disconnect
      $pin connect $mux_net
    }
  }
  if {$clock_net ne $mux_net && ![llength [loads_of $clock_net]]} {
    set trunk [[$clock_net getFirstOutput] getInst]
    set ::clock_trunk_nets [lsearch -all -inline -not -exact $::clock_trunk_nets $clock_net]
    odb::dbInst_destroy $trunk
    odb::dbNet_destroy $clock_net
  }

  set twins {}
  set trunk_count 0
  set leaf_count 0
  set open_leaves 0
  foreach driver $drivers {
    set net [output_net $driver]
    set name [short_name $driver]
    set is_root_gate [string match *sdlclkp* [[$driver getMaster] getName]]

    # Collect the leaves: SRAM gates, synthesis gate clones, and open gates
    # in front of compact groups of the other flops
    set leaves {}
    set flops {}
    foreach iterm [loads_of $net] {
      if {[is_gate $iterm] && [[[lindex [loads_of [output_net [$iterm getInst]]] 0] getInst] isBlock]} {
        lappend leaves [item $iterm]
      } elseif {[is_gate $iterm]} {
        foreach gate [build_gate [$iterm getInst]] {
          lappend leaves [item [$gate findITerm CLK]]
        }
      } else {
        lappend flops [item $iterm]
      }
    }
    set index 0
    foreach group [bisect $flops $::env(CLOCK_GATE_LOAD) $::env(CLOCK_GATE_SIZE) {} $::env(CLOCK_LEAF_SPAN)] {
      if {[llength $group]} {
        set gate [add_open_gate $net "clk_${name}_leaf_$index" {*}[centroid $group] [lmap item $group {lindex $item 0}]]
        lappend leaves [item [$gate findITerm CLK]]
        incr index
      }
    }
    incr open_leaves $index
    incr leaf_count [llength $leaves]

    # Trunks out to compact groups of leaves, each buffer just out from the
    # mux in the direction of its group
    set trunks {}
    set index 0
    foreach group [bisect $leaves $::env(CLOCK_TRUNK_LOAD) $::env(CLOCK_TRUNK_LEAVES) $from {} $::env(CLOCK_TRUNK_WIRE_CAP)] {
      if {![llength $group]} {
        continue
      }
      set at [out_towards $from [centroid $group] $::env(CLOCK_TRUNK_RADIUS)]
      set buffer [add_trunk_buffer $net "clk_trunk_${domain}_${name}_$index" {*}$at [lmap item $group {lindex $item 0}]]
      lappend trunks [item [$buffer findITerm A]]
      utl::info FLW 961 "$domain trunk [$buffer getName]: [llength $group] leaf gates around\
        ([join [lmap v [centroid $group] {format %.0f $v}] {, }]), load [format %.3f [group_load $group $from $::env(CLOCK_TRUNK_WIRE_CAP)]] pF estimated."
      incr index
    }
    incr trunk_count $index

    # Root twins between the mux and their trunks
    set index 0
    foreach group [bisect $trunks $::env(CLOCK_TWIN_LOAD) $::env(CLOCK_TWIN_TRUNKS)] {
      if {![llength $group]} {
        continue
      }
      set loads [lmap item $group {lindex $item 0}]
      lassign [centroid $group] x y
      set at [list [expr {([lindex $from 0] + $x) / 2.0}] [expr {([lindex $from 1] + $y) / 2.0}]]
      if {!$is_root_gate} {
        set twin [add_open_gate $mux_net "clk_root_${domain}_twin_$index" {*}$at $loads]
      } elseif {$index == 0} {
        set twin $driver
      } else {
        set twin [clone_driver $driver "${name}_twin_$index" $loads]
      }
      move_to $twin {*}$at
      lappend twins [item [$twin findITerm CLK]]
      incr index
    }
    utl::info FLW 960 "[$driver getName]: [llength $leaves] leaf gates under [llength $trunks] trunks and $index root twins."

    # The free root's buffer has handed all its loads to open twins.
    if {!$is_root_gate} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }

  # Mux twins on the mux's own inputs, each for a compact group of twins
  set index 0
  lassign $from mux_x mux_y
  foreach group [bisect $twins $::env(CLOCK_MUX_LOAD) $::env(CLOCK_MUX_TWINS)] {
    if {![llength $group]} {
      continue
    }
    if {$index > 0} {
      set twin [clone_driver $mux "[short_name $mux]_twin_$index" [lmap item $group {lindex $item 0}]]
      move_to $twin [expr {$mux_x + 8.0 * (($index + 1) / 2) * ($index % 2 ? -1 : 1)}] $mux_y
    }
    incr index
  }
  utl::info FLW 962 "$domain: $leaf_count leaf gates ($open_leaves held open), $trunk_count trunks,\
    [llength $twins] root twins under $index test muxes."
}

# Tie the held-open gates' enables high, one tie cell for each compact group
proc tie_open_gates {} {
  set block [ord::get_db_block]
  set items [lmap gate $::open_gates {item [$gate findITerm GATE]}]
  set index 0
  foreach group [bisect $items 1e9 $::env(CLOCK_TIE_FANOUT) {} $::env(CLOCK_TWIN_SPAN)] {
    if {![llength $group]} {
      continue
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] "clk_open_tie_$index"]
    set net [odb::dbNet_create $block "clk_open_tie_${index}_net"]
    [$tie findITerm HI] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    move_to $tie {*}[centroid $group]
    incr index
  }
  utl::info FLW 963 "Tied [llength $items] held-open gates to $index tie cells."
}

# Trial, not the project's tree (CLOCK_TREE_BUILDER = flow): the muxes,
# trunks, root gates and root buffers stand as above, and the flow's tree
# builder, with its sink clustering and level balancing, builds the tree
# below each root driver and each synthesis or SRAM gate.
if {$::env(CLOCK_TREE_BUILDER) eq "flow"} {
  set nets {}
  foreach {domain clock} $domains {
    foreach driver [dict get $root_drivers $domain] {
      lappend nets [[output_net $driver] getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"
        && [lsearch -exact $nets [[output_net $inst] getName]] < 0} {
      lappend nets [[output_net $inst] getName]
    }
  }
  utl::info FLW 955 "Trial: the flow's tree builder below [llength $nets] root drivers and gates."
  create_ndr -name clock_trunk -width {met1 0.28 met2 0.28 met3 0.6 met4 0.6} \
    -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
  foreach net $::clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  # With the builder's own non-default rules, global routing stopped on one
  # of its nets (GRT-0183, heap underflow in 3D maze routing).
  set ::env(CTS_ARGS) [list -clk_nets [join $nets " "] -sink_clustering_enable -balance_levels -repair_clock_nets \
    -apply_ndr none \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  return
}

set ::gate_clones 0
set ::feed_pairs {}
set ::open_gates {}
set buffers_before [llength [[ord::get_db_block] getInsts]]
foreach {domain clock} $domains {
  lassign [dict get $roots $domain] x y
  if {$domain eq "core" && [dict get $twin_options core] eq "region"} {
    build_core_regions [dict get $root_drivers core] $trunk
    continue
  }
  if {[dict get $twin_options $domain] eq "matched"} {
    build_matched $domain [dict get $root_drivers $domain] [dict get $muxes $domain] [dict get $root_nets $domain]
    continue
  }
  foreach driver [dict get $root_drivers $domain] {
    lassign [position [$driver findITerm [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]]] x y
    build_branch $driver [list [expr {$x - 12.0}] $y] [dict get $twin_options $domain]
  }
}
if {[llength $::open_gates]} {
  tie_open_gates
}

# Twins out at their branches get root feeders: buffers at the core root,
# each in front of a compact group of twins within the root load, so the
# trunks end at the root and no trunk drives the spread of the twins.
if {[dict get $twin_options core] eq "out"} {
  set root_net [output_net $trunk]
  set twins {}
  foreach iterm [loads_of $root_net] {
    if {[is_gate $iterm]} {
      lappend twins [item $iterm]
    }
  }
  set root [dict get $roots core]
  set index 0
  foreach group [bisect $twins $::env(CLOCK_ROOT_LOAD) $::env(CLOCK_ROOT_FANOUT) $root] {
    add_buffer $root_net clk_root_core_feed_$index {*}$root [lmap item $group {lindex $item 0}]
    incr index
  }
  utl::info FLW 942 "clk_core: [llength $twins] root gate twins under $index root feeders."
}

# Root gate twins and their feeders stand in pairs along the core trunk,
# from one pitch below the root downwards, the pairs of the northernmost
# branches at the top and each feeder on the side of its branches. Piled
# at the root, these cells and their wires left the global router with
# overflow there, so their wires now leave over a stretch of the trunk.
if {[dict get $twin_options core] eq "feed"} {
  lassign [dict get $roots core] x y
  set index 1
  foreach pair [lsort -real -decreasing -index 3 $::feed_pairs] {
    lassign $pair twin feeder target_x target_y
    set pair_y [expr {$y - $index * $::env(CLOCK_FEED_PITCH)}]
    move_to $twin $x $pair_y
    move_to $feeder [expr {$target_x < $x ? $x - 12.0 : $x + 12.0}] $pair_y
    incr index
  }
  utl::info FLW 944 "clk_core: [llength $::feed_pairs] root gate twins and feeders along the trunk over\
    [format %.0f [expr {($index - 1) * $::env(CLOCK_FEED_PITCH)}]] um below the root."
}

# The core trunk gets twins beside it at the pins, each carrying its own
# wire to a share of the root drivers (in regions and in the matched tree,
# built above).
if {[dict get $twin_options core] in {region matched}} {
  set loads {}
} else {
  set loads [loads_of [output_net $trunk]]
}
set share [expr {([llength $loads] + $::env(CLOCK_TRUNK_FANOUT) - 1) / $::env(CLOCK_TRUNK_FANOUT)}]
if {[dict get $twin_options core] ne "matched"} {
  lassign [position [$trunk findITerm A]] x y
}
if {[dict get $twin_options core] in {out feed}} {
  # Twins spread out: each trunk takes a compact group of root drivers.
  set shares [bisect [lmap iterm $loads {item $iterm}] 1e9 $::env(CLOCK_TRUNK_FANOUT)]
  set share [llength $shares]
} else {
  set shares {}
  for {set index 0} {$index < $share} {incr index} {
    lappend shares [lmap iterm [lrange $loads [expr {$index * [llength $loads] / $share}] \
      [expr {($index + 1) * [llength $loads] / $share - 1}]] {list $iterm}]
  }
}
for {set index 1} {$index < $share} {incr index} {
  set group [lmap item [lindex $shares $index] {lindex $item 0}]
  set twin [clone_driver $trunk "clk_trunk_core_$index" $group]
  move_to $twin [expr {$x + 8.0 * $index}] $y
  lappend ::clock_trunk_nets [output_net $twin]
}
if {[dict get $twin_options core] ni {region matched}} {
  utl::info FLW 940 "clk_core: [llength $loads] root drivers under $share trunk buffers."
}

utl::info FLW 939 "Added [expr {[llength [[ord::get_db_block] getInsts]] - $buffers_before - $::gate_clones}] clock buffers and $::gate_clones gate clones."

# Every net of the clock trees is marked as a clock net. The placement
# estimates take the clock wire model (met3) only for nets so marked, and
# the nets that insert_buffer makes are signal nets, whose model is met1
# with nearly six times the resistance: on a 1.4 mm trunk that put 0.37 ns
# into the wire where the clock model gives 0.09 ns.
proc mark_clock_nets {net} {
  set marked 0
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
    incr marked
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master] && $pin eq "A")
        || ([string match *sdlclkp* $master] && $pin eq "CLK") || ([string match *mux2* $master] && $pin in {A0 A1})} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        incr marked [mark_clock_nets $output]
      }
    }
  }
  return $marked
}
if {$::env(CLOCK_NET_MARK)} {
  set marked 0
  foreach clock {clk_core clk_pkt clk_ts clk_ring scan_clk} {
    incr marked [mark_clock_nets [[$block findBTerm $clock] getNet]]
  }
  utl::info FLW 956 "Marked $marked more nets of the clock trees as clock nets."
}

# Trunks get double width and spacing.
create_ndr -name clock_trunk -width {met1 0.28 met2 0.28 met3 0.6 met4 0.6} \
  -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Every clock net is built now. The flow's tree builder is pointed at a
# clock pin's net with one sink (the core's mux, or with mux twins another
# domain's trunk buffer), and skips it.
foreach clock {clk_core clk_pkt clk_ts clk_ring} {
  set net [[$block findBTerm $clock] getNet]
  if {[llength [loads_of $net]] == 1} {
    break
  }
}
set ::env(CTS_ARGS) "-clk_nets [$net getName]"

# Keep one site free on each side of conb_1, which breaks npc.2 beside some cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
