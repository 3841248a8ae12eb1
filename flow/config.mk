# Tsavorite-RGE flow settings
#
# The root Makefile sets RGE_ROOT, RGE_BUILD and VERILOG_FILES and runs the
# stages of OpenROAD-flow-scripts with this file as DESIGN_CONFIG.

export DESIGN_NAME = tsavorite_rge
export DESIGN_NICKNAME = tsavorite_rge
export PLATFORM = sky130hd

export WORK_HOME = $(RGE_BUILD)

export SDC_FILE = $(RGE_ROOT)/constraints/tsavorite_rge_flow.sdc
export RGE_SDC_FILE = $(SDC_FILE)

# Libraries
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Run-time copies of the SRAM views: Liberty without the 0.04 ns slew
# limit that no cell meets, LEF with a gate area on every input pin.
export MACRO_LIB_FILES = $(foreach sram,$(SRAMS),$(RGE_BUILD)/macros/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(RGE_BUILD)/macros/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(RGE_ROOT)/flow/synth.tcl
export SYNTH_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export ADDER_MAP_FILE =
export CLOCK_GATE_MIN_FLOPS = 8
export ABC_DELAY_TARGET_PS = 10000

# Enable flops are left to clock gates and muxes, so that every flop has a
# plain scan twin. dlclkp has no test enable.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
  sky130_fd_sc_hd__sedfxtp_1 sky130_fd_sc_hd__sedfxtp_2 sky130_fd_sc_hd__sedfxtp_4 \
  sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxbp_2 \
  sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4

# Floorplan: core of 5974 sites by 676 rows (2748.04 x 1838.72 um), 5.28
# um from the west and east die edges and 6.4 um from the south and north
# ones, on the same site and row grid as the first layouts' core
export DIE_AREA = 0 0 2759 1854
export CORE_AREA = 5.28 6.4 2753.72 1847.6
# Rows (release 1.1: SRAM rows along the north and south edges, the logic
# in the band between them) or compact (a trial, fp-ch3-7: the logic in one
# region at the south edge, the SRAMs around it, the clock pins at its
# middle; its tree did not route, tree-ch3-11)
export FLOORPLAN_STYLE ?= rows
ifeq ($(FLOORPLAN_STYLE),rows)
export FOOTPRINT_TCL = $(RGE_ROOT)/flow/floorplan.tcl
else
export FOOTPRINT_TCL = $(RGE_ROOT)/flow/floorplan_compact.tcl
export POST_MACRO_PLACE_TCL = $(RGE_ROOT)/flow/region.tcl
endif
export POST_FLOORPLAN_TCL = $(RGE_ROOT)/flow/scan_replace.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(RGE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(RGE_ROOT)/flow/pdn.tcl

# Macro rows
export MACRO_EDGE_MARGIN = 20
export MACRO_HALO = 10
export MACRO_CHANNEL_MOUTH = 20
export SRAM_GCELL_PITCH = 6.9
export SRAM_TOP_EDGE_OFFSET = 1.15

# Logic region of the compact floorplan: half its width either side of the
# clock pins, its height under the north row's inner pair and under the
# outer pair, the gaps beside the inner pair and to the flanks, the core
# tree's reach from the clock pins, and the stretch of the time-base pins
export REGION_HALF_WIDTH = 735
export REGION_HEIGHT = 950
export REGION_SHOULDER = 770
export REGION_ROW_GAP = 20
export REGION_MACRO_CLEARANCE = 20
export REGION_REACH = 1500
export TS_PIN_SPAN = 300

# Placement
ifeq ($(FLOORPLAN_STYLE),rows)
export PLACE_DENSITY = 0.45
else
export PLACE_DENSITY = 0.58
endif
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RGE_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(RGE_ROOT)/flow/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(RGE_ROOT)/flow/global_connect.tcl
export SCAN_CHAINS = 8

# Routing: signals and clocks on met1 to met4, met5 for the grid alone
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Clock tree, routing and finishing settings
include $(RGE_ROOT)/flow/cts.mk
include $(RGE_ROOT)/flow/route.mk

# Metrics reports trace clocks through the muxes' select inputs and never end.
export SKIP_REPORT_METRICS = 1
