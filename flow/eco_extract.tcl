# Tsavorite-RGE extraction of the routed layout for its repair

# The extractor reorders the router's wires as it reads them, and the
# router then refuses some (DRT-1010), so it runs in a session of its own
# and only its SPEF is kept.
read_db $::env(RGE_RESULTS)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RGE_RESULTS)/5_2_route.spef
