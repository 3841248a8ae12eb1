# Tsavorite-RGE global placement, legalized for the layout checks

read_db $::env(RGE_GP_DB)

# Legalize with the flow's tie cell padding
source $::env(RGE_ROOT)/flow/tie_padding.tcl
detailed_placement

# Connect the supply pins of the cells added since the grid was built
source $::env(RGE_ROOT)/flow/global_connect.tcl

write_db $::env(RGE_LEGAL_DB)
