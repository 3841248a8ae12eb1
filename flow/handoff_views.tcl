# Tsavorite-RGE hand-off netlists and abstract

source $::env(RGE_ROOT)/flow/handoff_common.tcl
require {RGE_DB RGE_HANDOFF} [list $::env(RGE_DB)]
set out $::env(RGE_HANDOFF)
read_db $::env(RGE_DB)

# Write the netlist without and with supply pins
puts "views: netlists"
write_verilog $out/tsavorite_rge.v
write_verilog -include_pwr_gnd $out/tsavorite_rge_pwr.v

# Write the abstract, whose obstructions handoff.py then trims to the block
puts "views: abstract"
write_abstract_lef -bloat_occupied_layers $out/tsavorite_rge_abstract.lef
puts "views: done"
