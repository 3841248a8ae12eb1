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
