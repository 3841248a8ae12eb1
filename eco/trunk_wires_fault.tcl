# Feed the trunk wire check of eco/trunk_wires.tcl two bad inputs on a
# routed database (RGE_DB): a trunk whose last path the route took off, and
# a trunk whose wire it took off. restore_trunk_wires must stop on each,
# for that reason. Prints one line a case and exits 1 if a case passed.

read_db $::env(RGE_DB)
source $::env(RGE_ROOT)/eco/trunk_wires.tcl
set block [ord::get_db_block]

proc expect_stop {case code} {
  if {![catch {restore_trunk_wires} message]} {
    puts "trunk-wires-fault: $case: the check passed it"
    return 0
  }
  if {[string first "FLW-$code" $message] < 0 && ![string match "*$code*" $message]} {
    puts "trunk-wires-fault: $case: the check stopped for another reason: $message"
    return 0
  }
  puts "trunk-wires-fault: $case: refused, as it must ($message)"
  return 1
}

set refused 0

# Case 1: the first trunk loses its last path
keep_trunk_wires
set name [lindex [dict keys $::kept_trunks] 0]
lassign [dict get $::kept_trunks $name] ops fixed_ops
set last_path [lindex [lsearch -all -index 0 $fixed_ops PATH] end]
trunk_wire_encode [[$block findNet $name] getWire] [lrange $fixed_ops 0 [expr {$last_path - 1}]] FIXED
incr refused [expect_stop "$name without its last path" 1026]

# Case 2: every trunk gets its first encoding back, and the second loses
# its wire
dict for {trunk kept} $::kept_trunks {
  trunk_wire_encode [[$block findNet $trunk] getWire] [lindex $kept 0] ROUTED
}
keep_trunk_wires
set name [lindex [dict keys $::kept_trunks] 1]
odb::dbWire_destroy [[$block findNet $name] getWire]
incr refused [expect_stop "$name without a wire" 1025]

if {$refused != 2} {
  exit 1
}
puts "trunk-wires-fault: both bad inputs refused"
