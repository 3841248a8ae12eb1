# Tsavorite-RGE routing and finishing settings

# Global routing with the lower layers derated, then antenna repair
export PRE_GLOBAL_ROUTE_TCL = $(RGE_ROOT)/flow/global_route.tcl
# The trunks' non-default rule in global routing: keep (release 1.1) or
# off, given back for detailed routing
export CLOCK_GRT_NDR ?= keep
export POST_GLOBAL_ROUTE_TCL = $(RGE_ROOT)/flow/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Metal fill. The GDS is streamed through a run-time copy of the
# platform's layer properties that maps the fill shapes to the metals' fill
# datatype; the Makefile's final stage names it.
export USE_FILL = 1

# Repair on the routed layout with extracted wires, before the filler cells
export PRE_FILLCELL_TCL = $(RGE_ROOT)/flow/eco.tcl
