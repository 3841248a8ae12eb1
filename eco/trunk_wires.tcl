# Keep the clock trunks' wires through an ECO's detailed route.
#
# The router, run again on a routed layout, cuts the trunks that carry the
# double-width rule, and laying them again from their guides changes their
# wires (runs/eco-ch3-12). The router does not route a net whose wire is
# encoded FIXED: it reads its shapes as obstacles and writes the net back
# unchanged. So each trunk's wire is encoded again as FIXED before the
# route, checked to be the same wire after it, and given its first encoding
# back, operation for operation.

# A wire's operations, in order, with their junction ids
proc trunk_wire_ops {wire} {
  set dec [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $dec $wire
  set ops {}
  while {1} {
    set op [odb::dbWireDecoder_next $dec]
    set id [odb::dbWireDecoder_getJunctionId $dec]
    switch -- $op {
      0 { lappend ops [list PATH $id [odb::dbWireDecoder_getLayer $dec] [odb::dbWireDecoder_getWireType $dec] NULL] }
      1 { lappend ops [list JUNCTION $id [odb::dbWireDecoder_getJunctionValue $dec] [odb::dbWireDecoder_getWireType $dec] NULL] }
      2 { lappend ops [list SHORT $id [odb::dbWireDecoder_getJunctionValue $dec] [odb::dbWireDecoder_getLayer $dec] [odb::dbWireDecoder_getWireType $dec] NULL] }
      3 { lappend ops [list VWIRE $id [odb::dbWireDecoder_getJunctionValue $dec] [odb::dbWireDecoder_getLayer $dec] [odb::dbWireDecoder_getWireType $dec] NULL] }
      4 { lappend ops [list POINT $id {*}[odb::dbWireDecoder_getPoint $dec]] }
      5 { lappend ops [list POINT_EXT $id {*}[odb::dbWireDecoder_getPoint_ext $dec]] }
      6 { lappend ops [list VIA $id [odb::dbWireDecoder_getVia $dec]] }
      7 { lappend ops [list TECH_VIA $id [odb::dbWireDecoder_getTechVia $dec]] }
      8 {
        # The decoder's rectangle has no binding here: its four offsets are
        # the data of the operation and of the three after it
        set rect {}
        for {set k 0} {$k < 4} {incr k} {
          lappend rect [odb::dbWire_getData $wire [expr {$id + $k}]]
        }
        lappend ops [list RECT $id {*}$rect]
      }
      9 { lappend ops [list ITERM $id [odb::dbWireDecoder_getITerm $dec]] }
      10 { lappend ops [list BTERM $id [odb::dbWireDecoder_getBTerm $dec]] }
      11 {
        # The rule belongs to the path that it follows
        set last [lindex $ops end]
        if {[lindex $last 0] ni {PATH JUNCTION SHORT VWIRE}} {
          utl::error FLW 1020 "A rule that follows no path in a wire."
        }
        lset ops end end [odb::dbWireDecoder_getRule $dec]
      }
      12 { break }
      default { utl::error FLW 1021 "Unknown wire operation $op." }
    }
  }
  odb::delete_dbWireDecoder $dec
  return $ops
}

# Encode a wire again from its operations, every path of the given type
proc trunk_wire_encode {wire ops type} {
  set enc [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $enc $wire
  set ids [dict create]
  foreach op $ops {
    set id [lindex $op 1]
    set new ""
    switch -- [lindex $op 0] {
      PATH {
        lassign $op - - layer - rule
        if {$rule eq "NULL"} {
          odb::dbWireEncoder_newPath $enc $layer $type
        } else {
          odb::dbWireEncoder_newPath $enc $layer $type $rule
        }
      }
      JUNCTION {
        lassign $op - - junction - rule
        set junction [dict get $ids $junction]
        if {$rule eq "NULL"} {
          odb::dbWireEncoder_newPath $enc $junction $type
        } else {
          odb::dbWireEncoder_newPath $enc $junction $type $rule
        }
      }
      SHORT {
        lassign $op - - junction layer - rule
        set junction [dict get $ids $junction]
        if {$rule eq "NULL"} {
          odb::dbWireEncoder_newPathShort $enc $junction $layer $type
        } else {
          odb::dbWireEncoder_newPathShort $enc $junction $layer $type $rule
        }
      }
      VWIRE {
        lassign $op - - junction layer - rule
        set junction [dict get $ids $junction]
        if {$rule eq "NULL"} {
          odb::dbWireEncoder_newPathVirtualWire $enc $junction $layer $type
        } else {
          odb::dbWireEncoder_newPathVirtualWire $enc $junction $layer $type $rule
        }
      }
      POINT {
        lassign $op - - x y
        set new [odb::dbWireEncoder_addPoint $enc $x $y]
      }
      POINT_EXT {
        lassign $op - - x y ext
        set new [odb::dbWireEncoder_addPoint $enc $x $y $ext]
      }
      VIA { set new [odb::dbWireEncoder_addVia $enc [lindex $op 2]] }
      TECH_VIA { set new [odb::dbWireEncoder_addTechVia $enc [lindex $op 2]] }
      RECT {
        lassign $op - - x1 y1 x2 y2
        odb::dbWireEncoder_addRect $enc $x1 $y1 $x2 $y2
      }
      ITERM { odb::dbWireEncoder_addITerm $enc [lindex $op 2] }
      BTERM { odb::dbWireEncoder_addBTerm $enc [lindex $op 2] }
    }
    if {$new ne ""} {
      dict set ids $id $new
    }
  }
  odb::dbWireEncoder_end $enc
  odb::delete_dbWireEncoder $enc
}

# Encode every trunk's wire as FIXED, and keep both encodings
proc keep_trunk_wires {} {
  set block [ord::get_db_block]
  set ::kept_trunks [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 1022 "Clock trunk [$net getName] has no wire in the start database."
    }
    set ops [trunk_wire_ops $wire]
    trunk_wire_encode $wire $ops FIXED
    set fixed_ops [trunk_wire_ops $wire]
    if {[string map {FIXED ROUTED} $fixed_ops] ne $ops} {
      utl::error FLW 1023 "Clock trunk [$net getName]: the FIXED encoding changed its wire."
    }
    dict set ::kept_trunks [$net getName] [list $ops $fixed_ops]
  }
  utl::info FLW 1024 "Kept the wires of [dict size $::kept_trunks] clock trunks, encoded as FIXED."
}

# After the route: every trunk must have the wire that it had, and gets its
# first encoding back
proc restore_trunk_wires {} {
  set block [ord::get_db_block]
  dict for {name kept} $::kept_trunks {
    lassign $kept ops fixed_ops
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 1025 "Clock trunk $name lost its wire in the route."
    }
    if {[trunk_wire_ops $wire] ne $fixed_ops} {
      utl::error FLW 1026 "Clock trunk $name: the route changed its wire."
    }
    trunk_wire_encode $wire $ops ROUTED
    if {[trunk_wire_ops $wire] ne $ops} {
      utl::error FLW 1027 "Clock trunk $name: its first encoding did not come back."
    }
  }
  utl::info FLW 1028 "The [dict size $::kept_trunks] clock trunks kept their wires through the route."
}
