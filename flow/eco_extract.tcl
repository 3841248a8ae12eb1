# Tsavorite-RGE extraction of a routed layout (RGE_STAGE, such as
# 5_2_route) for the clock balance and the repair

# The extractor reorders the router's wires as it reads them, and the
# router then refuses some (DRT-1010), so it runs in a session of its own
# and only its SPEF is kept.
if {![info exists ::env(RGE_STAGE)]} {
  set ::env(RGE_STAGE) 5_2_route
}
read_db $::env(RGE_RESULTS)/$::env(RGE_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RGE_RESULTS)/$::env(RGE_STAGE).spef
