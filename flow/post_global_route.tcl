# Tsavorite-RGE antenna repair after global routing

# The maze router has stopped on a clock trunk with its non-default rule
# while rerouting for the repair (GRT-0183, heap underflow), so the trunks
# lose their rule for the repair and get it back for detailed routing.
foreach pair $::rge_grt_ruled {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
set ruled {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}

# The SRAM inputs carry a gate area in their run-time LEF, so nets into
# them are repaired like any other.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log

foreach pair $ruled {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
utl::info FLW 961 "Restored the non-default rule on [llength $ruled] clock trunk nets."
global_connect
