# Tsavorite-RGE global routing settings

# Derate the lower layers.
source $::env(RGE_ROOT)/flow/routing_layers.tcl

# Repair slew and capacitance at global routing with margin, since the
# antenna diodes and detours of detailed routing come after the last
# repair. The first routed layout had nets at 2.4 ns against the 1.0 ns
# limit at the slow corner, and extracted slews ran about 1.5 times the
# global-route estimate on the longest nets of the second.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 20

# Keep one site free on each side of conb_1, which breaks npc.2 beside some cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# With CLOCK_GRT_NDR = off, the clock trunks lose their non-default rule
# for global routing and its repairs, and the antenna step after it gives
# the rule back for detailed routing. The maze router stopped on a region
# trunk with its rule during the incremental routing after the timing
# repair (GRT-0183, heap underflow, tree-ch3-8).
set ::rge_grt_ruled {}
if {$::env(CLOCK_GRT_NDR) eq "off"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ::rge_grt_ruled [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 957 "Took the non-default rule off [llength $::rge_grt_ruled] clock trunk nets for global routing."
} elseif {$::env(CLOCK_GRT_NDR) ne "keep"} {
  utl::error FLW 958 "CLOCK_GRT_NDR is $::env(CLOCK_GRT_NDR), not keep or off."
}
