# Tsavorite-RGE extraction for the hand-off

source $::env(RGE_ROOT)/flow/handoff_common.tcl
require {RGE_DB RGE_RULES RGE_SPEF RGE_CORNER} [list $::env(RGE_DB) $::env(RGE_RULES)]

# Extract in a session of its own, since the extractor rewrites the wires
read_db $::env(RGE_DB)
puts "extract: $::env(RGE_CORNER) with [file tail $::env(RGE_RULES)]"
define_process_corner -ext_model_index 0 $::env(RGE_CORNER)
extract_parasitics -ext_model_file $::env(RGE_RULES)
file delete -force $::env(RGE_SPEF)
write_spef $::env(RGE_SPEF)
if {![file exists $::env(RGE_SPEF)] || [file size $::env(RGE_SPEF)] == 0} {
  puts "FAIL: the extractor wrote no parasitics"
  exit 1
}
puts "extract: wrote [file tail $::env(RGE_SPEF)]"
