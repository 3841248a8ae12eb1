# Tsavorite-RGE build
#
# Each flow stage is keyed on a hash of its inputs' content and of the
# previous stage's key, and is run again only when that key changes.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
PYTHON_EXE ?= python3

export RGE_ROOT := $(CURDIR)
export RGE_BUILD := $(RGE_ROOT)/build/flow
RESULTS := $(RGE_BUILD)/results/sky130hd/tsavorite_rge/base
REPORTS := $(RGE_BUILD)/reports/sky130hd/tsavorite_rge/base
KEYS := $(RGE_BUILD)/keys

VERILOG_FILES ?= $(RGE_ROOT)/rtl/rge_pkg.sv $(filter-out $(RGE_ROOT)/rtl/rge_pkg.sv,$(sort $(wildcard $(RGE_ROOT)/rtl/*.sv)))
export VERILOG_FILES

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(RGE_ROOT)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

export PDK_ROOT ?= /opt/pdk
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

SYNTH_INPUTS := $(VERILOG_FILES) flow/synth.tcl flow/config.mk constraints/tsavorite_rge_flow.sdc \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(sram).lef)
FLOORPLAN_INPUTS := $(KEYS)/synth flow/floorplan.tcl flow/floorplan_compact.tcl flow/region.tcl flow/scan_replace.tcl \
  flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS := $(KEYS)/floorplan flow/scan_stitch.tcl flow/tie_padding.tcl flow/global_connect.tcl

CTS_INPUTS := $(KEYS)/place flow/cts.mk flow/clock_tree.tcl flow/clock_balance.tcl flow/post_cts.tcl
GRT_INPUTS := $(KEYS)/cts flow/route.mk flow/global_route.tcl flow/post_global_route.tcl flow/routing_layers.tcl
ROUTE_INPUTS := $(KEYS)/grt
ECO_INPUTS := $(KEYS)/route flow/eco_extract.tcl flow/eco.tcl flow/eco_common.tcl
FINAL_INPUTS := $(KEYS)/eco flow/gds_pins.py $(RGE_BUILD)/klayout/sky130hd_fill.lyt

PLACED_DB := $(RESULTS)/3_place.odb
FINAL_DB := $(RESULTS)/6_final.odb
FINAL_GDS := $(RESULTS)/6_final.gds

# The routed layout that the utilization, clock tree and reset reports
# read: the flow's own (base) unless LAYOUT names another flow variant
LAYOUT ?= base
LAYOUT_RESULTS = $(RGE_BUILD)/results/sky130hd/tsavorite_rge/$(LAYOUT)
LAYOUT_REPORTS = $(RGE_BUILD)/reports/sky130hd/tsavorite_rge/$(LAYOUT)

# Run a stage when the key of its inputs differs from the stored one.
# $(1) stage, $(2) inputs, $(3) ORFS targets, $(4) result, $(5) a command
# to run first (optional)
define run_stage
	@mkdir -p $(KEYS)
	@key=$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ -f $(4) ] && [ "$$(cat $(KEYS)/$(1) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): up to date (key $$key)"; \
	else \
	  echo "$(1): running (key $$key)"; \
	  rm -f $(KEYS)/$(1); \
	  start=$$(date +%s); \
	  $(5) \
	  $(ORFS) $(3); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$key > $(KEYS)/$(1); \
	fi
endef

.PHONY: ci all synth synth-report floorplan place place-gp cts grt route balance-trial eco final ci-flow check-floorplan check-floorplan-fault \
  check-placed utilization macro-views klayout-tech model bench clean-flow layout-images clock-tree-report \
  clock-tree-report-fault utilization-fault signoff reset-report reset-report-fault clock-tree-image

all: ci-flow

# Run-time copies of the SRAM views, each written to a file of this
# process's own and moved in place only when it differs, so that makes
# running side by side in one build folder do not race
macro-views:
	@mkdir -p $(RGE_BUILD)/macros
	@for sram in $(SRAMS); do \
	  sed -e '/max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$${sram}_TT_1p8V_25C.lib > $(RGE_BUILD)/macros/$${sram}.lib.new.$$$$; \
	  sed -e '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_DIR)/lef/$${sram}.lef > $(RGE_BUILD)/macros/$${sram}.lef.new.$$$$; \
	  cmp -s $(RGE_BUILD)/macros/$${sram}.lib.new.$$$$ $(RGE_BUILD)/macros/$${sram}_TT_1p8V_25C.lib \
	    || mv $(RGE_BUILD)/macros/$${sram}.lib.new.$$$$ $(RGE_BUILD)/macros/$${sram}_TT_1p8V_25C.lib; \
	  cmp -s $(RGE_BUILD)/macros/$${sram}.lef.new.$$$$ $(RGE_BUILD)/macros/$${sram}.lef \
	    || mv $(RGE_BUILD)/macros/$${sram}.lef.new.$$$$ $(RGE_BUILD)/macros/$${sram}.lef; \
	  rm -f $(RGE_BUILD)/macros/$${sram}.*.new.$$$$; \
	done

synth: macro-views
	$(call run_stage,synth,$(SYNTH_INPUTS),do-yosys do-1_synth,$(RESULTS)/1_synth.odb)

# Cells and flops by unit, counted before the design is flattened
synth-report: synth
	python3 scripts/synth_units.py $(REPORTS)/synth_stat_units.json | tee $(REPORTS)/synth_units.txt

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan,$(RESULTS)/2_floorplan.odb)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),do-place,$(PLACED_DB))

# Global placement alone, for CI. The scan chains are stitched at its end
# (flow/scan_stitch.tcl as POST_GLOBAL_PLACE_TCL), so its database holds
# them; repair and detailed placement come later, in make place.
PLACE_GP_INPUTS := $(KEYS)/floorplan flow/scan_stitch.tcl
GP_DB := $(RESULTS)/3_3_place_gp.odb

place-gp: floorplan
	$(call run_stage,place_gp,$(PLACE_GP_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(GP_DB))

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),do-cts,$(RESULTS)/4_cts.odb)

# Global routing runs at 4 threads, as it did for release 1.1's layout.
# Its database differs in bytes from run to run, at 4 threads and at 8,
# while its DEF, guides and log figures do not; from the 4-thread one the
# router gives release 1.1's routed database bit for bit.
GRT_CORES := 4

grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),NUM_CORES=$(GRT_CORES) do-grt,$(RESULTS)/5_1_grt.odb)

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),do-5_2_route,$(RESULTS)/5_2_route.odb)

# Extraction of a routed database in a session of its own, for the repair
# and the clock balance trial
extract = RGE_RESULTS=$(RESULTS) RGE_STAGE=$(1) RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(RGE_ROOT)/flow/eco_extract.tcl \
  > $(RGE_BUILD)/logs/sky130hd/tsavorite_rge/base/$(1)_extract.log 2>&1;

# Trial, not part of the flow: the clock balance on the extracted routed
# layout (flow/clock_balance_routed.tcl), which writes 5_2_balance.odb
# beside the router's database. On route-ch3-3's routes it narrowed clk_pkt
# but widened clk_core (runs/balance-ch3-3).
balance-trial: route
	$(call extract,5_2_route)
	$(ORFS) run RUN_SCRIPT=$(RGE_ROOT)/flow/clock_balance_routed.tcl RUN_LOG_NAME_STEM=5_2_balance

# Repair on the extracted routed layout (flow/eco.tcl, before the filler
# cells), then fill
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),do-5_3_fillcell do-5_route do-5_route.sdc,$(RESULTS)/5_route.odb,$(call extract,5_2_route))

# Run-time copy of the platform's layer properties with the metals' fill
# shapes mapped to the kit's fill layers (met1 36/28, met2 41/28, met3
# 34/28, met4 51/28, met5 59/28), which the stock copy leaves out. The
# platform's configuration sets KLAYOUT_TECH_FILE after the design's, so
# the final stage names this copy on the flow's command line.
FILL_LAYERS := 1:68:36 2:69:41 3:70:34 4:71:51 5:72:59

klayout-tech:
	@mkdir -p $(RGE_BUILD)/klayout
	@new=$(RGE_BUILD)/klayout/sky130hd_fill.lyt.new.$$$$; \
	sed $(foreach entry,$(FILL_LAYERS),$(eval parts := $(subst :, ,$(entry))) \
	  -e "s/'met$(word 1,$(parts))\.pin : $(word 2,$(parts))\/16'/'met$(word 1,$(parts)).FILL : $(word 3,$(parts))\/28';&/") \
	  $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $$new; \
	test $$(grep -o "met[1-5]\.FILL : [0-9]*/28" $$new | wc -l) -eq 5; \
	cmp -s $$new $(RGE_BUILD)/klayout/sky130hd_fill.lyt || mv $$new $(RGE_BUILD)/klayout/sky130hd_fill.lyt; \
	rm -f $$new

# Fill, final report, GDS, and the ports' pin shapes copied to drawing
final: eco klayout-tech
	$(call run_stage,final,$(FINAL_INPUTS),KLAYOUT_TECH_FILE=$(RGE_BUILD)/klayout/sky130hd_fill.lyt do-finish do-gds,$(FINAL_GDS))
	@if [ $(FINAL_GDS) -nt $(RESULTS)/6_final_pins.done ]; then \
	  $(PYTHON_EXE) flow/gds_pins.py $(FINAL_GDS) && touch $(RESULTS)/6_final_pins.done; \
	fi

.PHONY: idle-power idle-power-fault cell-models cell-models-fault

# Lint the zero-delay cell models of the netlist runs (idle power, stop and
# restart report) and test every sequential cell against its Liberty function
cell-models:
	python3 scripts/idle_power.py --model-test

# Give the test the edge-triggered clear and preset of the Yosys models: it
# must fail on their checks, and not merely fail to run.
cell-models-fault:
	@mkdir -p $(RGE_ROOT)/build/checks/cell_models_fault
	@if python3 scripts/idle_power.py --model-test --edge-reset --out $(RGE_ROOT)/build/checks/cell_models_fault \
	    | tee $(RGE_ROOT)/build/checks/cell_models_fault/fault.log; then \
	  echo "cell-models-fault: the test passed the edge-triggered models"; exit 1; \
	elif grep -q "^MODEL TEST FAIL ([0-9]* checks failed)" $(RGE_ROOT)/build/checks/cell_models_fault/fault.log; then \
	  echo "cell-models-fault: the test failed the edge-triggered models, as it must"; \
	else \
	  echo "cell-models-fault: the test could not run"; exit 1; \
	fi

# Standard-cell power with every channel idle against the workload.
# IDLE_POWER_ARGS can name another database and its parasitics (--db, --spef).
idle-power: final
	python3 scripts/idle_power.py $(IDLE_POWER_ARGS)

# Give the check the workload's own run as its idle run: it must reject the
# ratio, and not merely fail to run.
idle-power-fault: final
	@mkdir -p $(RGE_ROOT)/build/checks/idle_power
	@if python3 scripts/idle_power.py $(IDLE_POWER_ARGS) --idle-plusargs "+test=workload +seed=1" \
	    | tee $(RGE_ROOT)/build/checks/idle_power/fault.log; then \
	  echo "idle-power-fault: the check passed the workload as its idle run"; exit 1; \
	elif grep -qx "IDLE POWER FAIL" $(RGE_ROOT)/build/checks/idle_power/fault.log; then \
	  echo "idle-power-fault: the check failed on the workload as its idle run, as it must"; \
	else \
	  echo "idle-power-fault: the check could not run"; exit 1; \
	fi

# Checks of the placed database: each sign-off mode, then the layout
CHECK_ENV := RGE_REPORTS=$(REPORTS) RGE_PLACED_DB=$(PLACED_DB) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  RGE_SLOW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach sram,$(SRAMS),$(RGE_BUILD)/macros/$(sram)_TT_1p8V_25C.lib)"

check-placed: place
	@status=0; \
	for mode in func shift layout; do \
	  echo "check-placed: $$mode"; \
	  env $(CHECK_ENV) RGE_MODE=$$mode openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	    $(RGE_ROOT)/flow/check_placed.tcl > $(REPORTS)/check_placed_$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|check|timing):|Error" $(REPORTS)/check_placed_$$mode.log || true; \
	done; \
	exit $$status

check-floorplan: place
	openroad -python -no_splash -exit $(RGE_ROOT)/scripts/check_floorplan.py \
	  --db $(PLACED_DB) --settings flow/config.mk 2>&1 | tee $(REPORTS)/check_floorplan.log

# Feed the floorplan check wrong settings: it must fail.
# $(1) the placed database
define floorplan_fault
	@mkdir -p $(RGE_BUILD)/fault
	sed -e 's/^export MAX_ROUTING_LAYER = met4/export MAX_ROUTING_LAYER = met5/' \
	    -e 's/^export MACRO_HALO = 10/export MACRO_HALO = 4/' \
	    -e 's/^export REGION_HEIGHT = .*/export REGION_HEIGHT = 700/' flow/config.mk > $(RGE_BUILD)/fault/config.mk
	@if openroad -python -no_splash -exit $(RGE_ROOT)/scripts/check_floorplan.py \
	    --db $(1) --settings $(RGE_BUILD)/fault/config.mk; then \
	  echo "check-floorplan-fault: the check passed wrong settings"; exit 1; \
	else \
	  echo "check-floorplan-fault: the check failed on wrong settings, as it must"; \
	fi
endef

check-floorplan-fault: place
	$(call floorplan_fault,$(PLACED_DB))

# Utilization of the routed database
utilization: final
	openroad -python -no_splash -exit $(RGE_ROOT)/scripts/utilization.py $(LAYOUT_RESULTS)/6_final.odb 2>&1 \
	  | tee $(LAYOUT_REPORTS)/utilization.log

# Feed the utilization check a DEF without its LEFs, which it cannot read,
# and the routed database with its core read as half its area, which puts
# it over the target: it must fail on each.
utilization-fault: final
	@if openroad -python -no_splash -exit $(RGE_ROOT)/scripts/utilization.py $(RESULTS)/6_final.def; then \
	  echo "utilization-fault: the check passed a DEF without its LEFs"; exit 1; \
	else \
	  echo "utilization-fault: the check failed on a DEF without its LEFs, as it must"; \
	fi
	@mkdir -p $(RGE_BUILD)/fault
	@if openroad -python -no_splash -exit $(RGE_ROOT)/scripts/utilization.py $(FINAL_DB) --core-scale 0.5 \
	    > $(RGE_BUILD)/fault/utilization.log 2>&1; then \
	  echo "utilization-fault: the check passed a core of half the area"; exit 1; \
	elif grep -qx "UTILIZATION FAIL" $(RGE_BUILD)/fault/utilization.log; then \
	  echo "utilization-fault: the check failed on a core of half the area, as it must"; \
	else \
	  echo "utilization-fault: the check could not run"; cat $(RGE_BUILD)/fault/utilization.log; exit 1; \
	fi

# Skew and insertion delay of every tree, each mode at each corner of the
# routed layout. Only ss_100C_1v60 is judged; the others are recorded.
CORNER_NAMES := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_ENV := RGE_ROOT=$(RGE_ROOT) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  RGE_MACRO_LIBS="$(foreach sram,$(SRAMS),$(RGE_BUILD)/macros/$(sram)_TT_1p8V_25C.lib)"

clock-tree-report: final
	@status=0; \
	for corner in $(CORNER_NAMES); do \
	  for mode in func shift; do \
	    env $(CLOCK_ENV) RGE_DB=$(LAYOUT_RESULTS)/6_final.odb RGE_SPEF=$(LAYOUT_RESULTS)/6_final.spef RGE_MODE=$$mode \
	      RGE_CORNER=$$corner RGE_REPORT=$(LAYOUT_REPORTS)/clock_tree_$${mode}_$$corner.txt \
	      openroad -no_init -no_splash -exit -threads 2 $(RGE_ROOT)/scripts/clock_tree_report.tcl \
	      > $(LAYOUT_REPORTS)/clock_tree_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(FAIL|clock_tree):|Error" $(LAYOUT_REPORTS)/clock_tree_$${mode}_$$corner.log || true; \
	  done; \
	done; \
	exit $$status

# Read the placed database, which has no tree yet: the report must fail.
clock-tree-report-fault: place
	@if env $(CLOCK_ENV) RGE_DB=$(PLACED_DB) RGE_SPEF=estimate RGE_MODE=func RGE_CORNER=ss_100C_1v60 \
	    RGE_REPORT=$(RGE_BUILD)/fault/clock_tree.txt \
	    openroad -no_init -no_splash -exit -threads 2 $(RGE_ROOT)/scripts/clock_tree_report.tcl; then \
	  echo "clock-tree-report-fault: the report passed a layout without a clock tree"; exit 1; \
	else \
	  echo "clock-tree-report-fault: the report failed on a layout without a clock tree, as it must"; \
	fi

# Recovery and removal at every asynchronous reset pin, per domain, at the
# slow and the fast corner of the routed layout
RESET_CORNERS := ss_100C_1v60 ff_n40C_1v95

reset-report: final
	@status=0; \
	for corner in $(RESET_CORNERS); do \
	  env $(CLOCK_ENV) RGE_DB=$(LAYOUT_RESULTS)/6_final.odb RGE_SPEF=$(LAYOUT_RESULTS)/6_final.spef RGE_CORNER=$$corner \
	    RGE_REPORT=$(LAYOUT_REPORTS)/reset_$$corner.txt \
	    openroad -no_init -no_splash -exit -threads 2 $(RGE_ROOT)/scripts/reset_report.tcl \
	    > $(LAYOUT_REPORTS)/reset_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|reset):|Error" $(LAYOUT_REPORTS)/reset_$$corner.log || true; \
	done; \
	exit $$status

# Time the tree stage's database against a 1.0 ns core clock, which no
# reset tree meets: the report must fail on recovery.
reset-report-fault: cts
	@mkdir -p $(RGE_BUILD)/fault
	sed -e 's/^create_clock -name clk_core -period 13.333/create_clock -name clk_core -period 1.0/' \
	  constraints/tsavorite_rge_func.sdc > $(RGE_BUILD)/fault/reset_func.sdc
	@if env $(CLOCK_ENV) RGE_DB=$(RESULTS)/4_cts.odb RGE_SPEF=estimate RGE_CORNER=ss_100C_1v60 \
	    RGE_SDC=$(RGE_BUILD)/fault/reset_func.sdc RGE_REPORT=$(RGE_BUILD)/fault/reset.txt \
	    openroad -no_init -no_splash -exit -threads 2 $(RGE_ROOT)/scripts/reset_report.tcl \
	    > $(RGE_BUILD)/fault/reset.log 2>&1; then \
	  echo "reset-report-fault: the report passed a 1.0 ns core clock"; exit 1; \
	elif grep -q "^FAIL: ss_100C_1v60 clk_core: recovery slack" $(RGE_BUILD)/fault/reset.log; then \
	  echo "reset-report-fault: the report failed on core recovery at a 1.0 ns clock, as it must"; \
	else \
	  echo "reset-report-fault: the report could not run"; cat $(RGE_BUILD)/fault/reset.log; exit 1; \
	fi

# Hand-off views for chip integration, from the routed layout into
# build/handoff, each checked against the flat design (scripts/handoff.py).
# HANDOFF_JOBS sessions run at a time, each on HANDOFF_THREADS threads.
.PHONY: handoff handoff-fault views
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 1
HANDOFF := $(PYTHON_EXE) scripts/handoff.py --db $(FINAL_DB) --gds $(FINAL_GDS) \
  --jobs $(HANDOFF_JOBS) --threads $(HANDOFF_THREADS)

handoff: final
	$(HANDOFF)

# Feed each comparison a bad input from the last make handoff: the abstract
# with clk_ts moved to the south edge, the constraints with a misspelled
# port, and the slow view in place of the fast one. Each must fail for that
# reason.
handoff-fault:
	$(HANDOFF) --fault

# Copy the built LEF and Liberty views to views/, where sign-off compares
# them with each rebuild
views: handoff
	mkdir -p views
	cp build/handoff/tsavorite_rge.lef build/handoff/tsavorite_rge_*.lib views/

# Pictures of the placed and the routed layout
LEF_FILES := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(RGE_BUILD)/macros/$(sram).lef)

layout-images: final
	@mkdir -p $(RGE_BUILD)/images
	echo "read_db $(PLACED_DB); write_def $(RGE_BUILD)/images/3_place.def" > $(RGE_BUILD)/images/write_def.tcl
	openroad -no_init -no_splash -exit $(RGE_BUILD)/images/write_def.tcl > $(RGE_BUILD)/images/write_def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd input=$(RGE_BUILD)/images/3_place.def -rd lefs="$(LEF_FILES)" \
	  -rd layers=met4 -rd output=$(RGE_BUILD)/images/tsavorite_rge_placed.png
	klayout -zz -r scripts/layout_image.py -rd input=$(FINAL_GDS) -rd layers="met2 met3 met4" \
	  -rd output=$(RGE_BUILD)/images/tsavorite_rge_routed.png

# Clock trees of the routed layout, one colour per domain
clock-tree-image: final
	@mkdir -p $(RGE_BUILD)/images
	python3 scripts/clock_tree_png.py $(FINAL_DB) $(RGE_BUILD)/images/tsavorite_rge_clock_trees.png

# Every stage to GDS, then sign-off and the project's own checks. The own
# checks run in three lanes in the background (build/checks/lane_*.log)
# while the hand-off views are built and then the sign-off run (its log in
# build/signoff.log), which compares the views with the committed ones.
# Each step runs, and any failure fails the target. SIGNOFF_ARGS may add --record, to write runs/signoff.csv.
SIGNOFF_ARGS ?=
LANES := $(RGE_ROOT)/build/checks

signoff: final
	@status=0; \
	mkdir -p $(LANES); \
	( lane=0; \
	  python3 scripts/idle_power.py --model-test || lane=1; \
	  python3 scripts/idle_power.py || lane=1; \
	  exit $$lane ) > $(LANES)/lane_power.log 2>&1 & power=$$!; \
	( $(MAKE) --no-print-directory stop-restart-report ) > $(LANES)/lane_restart.log 2>&1 & restart=$$!; \
	( lane=0; \
	  python3 scripts/fourstate.py || lane=1; \
	  python3 scripts/scan_shift.py --odb $(FINAL_DB) || lane=1; \
	  $(MAKE) --no-print-directory clock-tree-report || lane=1; \
	  $(MAKE) --no-print-directory reset-report || lane=1; \
	  $(MAKE) --no-print-directory utilization || lane=1; \
	  $(MAKE) --no-print-directory saturation || lane=1; \
	  $(MAKE) --no-print-directory ladder || lane=1; \
	  exit $$lane ) > $(LANES)/lane_checks.log 2>&1 & checks=$$!; \
	if $(HANDOFF) > $(LANES)/handoff.log 2>&1; then echo "signoff: hand-off views passed"; else echo "signoff: hand-off views FAILED (build/checks/handoff.log)"; status=1; fi; \
	signoff run signoff/tsavorite_rge.toml $(SIGNOFF_ARGS) > $(RGE_ROOT)/build/signoff.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)" $(RGE_ROOT)/build/signoff.log || status=1; \
	for job in power restart checks; do \
	  pid=$${!job}; \
	  if wait $$pid; then echo "signoff: $$job lane passed"; else echo "signoff: $$job lane FAILED (build/checks/lane_$$job.log)"; status=1; fi; \
	done; \
	exit $$status

ci-flow: synth-report check-placed check-floorplan check-floorplan-fault

# CI takes the flow through global placement alone. Each sign-off mode is
# checked on its database. check_placement, the supply pins, the grid and
# the keep-outs need every cell on a row with its supplies connected, so the
# layout and floorplan checks read a copy legalized by detailed placement
# alone (scripts/legalize_gp.tcl), without the repair of make place.
CI_REPORTS := $(RGE_ROOT)/build/ci/reports
LEGAL_DB := $(RGE_ROOT)/build/ci/3_3_place_gp_legal.odb
CI_CHECK_ENV := $(CHECK_ENV) RGE_REPORTS=$(CI_REPORTS)

.PHONY: ci-flow-gp ci-check-placed ci-check-placed-func ci-check-placed-shift ci-legalize ci-check-floorplan \
  ci-check-floorplan-fault

ci-flow-gp: synth-report ci-check-placed ci-check-floorplan ci-check-floorplan-fault

ci-check-placed-func ci-check-placed-shift: ci-check-placed-%: place-gp
	@mkdir -p $(CI_REPORTS)
	@echo "check-placed: $* on $(notdir $(GP_DB))"
	@status=0; \
	env $(CI_CHECK_ENV) RGE_PLACED_DB=$(GP_DB) RGE_MODE=$* openroad -no_init -no_splash -exit -threads 1 \
	  $(RGE_ROOT)/flow/check_placed.tcl > $(CI_REPORTS)/check_placed_$*.log 2>&1 || status=1; \
	grep -E "^(FAIL|check|timing):|Error" $(CI_REPORTS)/check_placed_$*.log || true; \
	exit $$status

ci-legalize: place-gp
	@$(MAKE) --no-print-directory $(LEGAL_DB)

$(LEGAL_DB): $(GP_DB) scripts/legalize_gp.tcl flow/tie_padding.tcl flow/global_connect.tcl
	@mkdir -p $(CI_REPORTS)
	@echo "legalize: $(notdir $(GP_DB)) to $(LEGAL_DB)"
	@rm -f $@
	@if ! RGE_GP_DB=$(GP_DB) RGE_LEGAL_DB=$@ openroad -no_init -no_splash -exit -threads 1 \
	    $(RGE_ROOT)/scripts/legalize_gp.tcl > $(CI_REPORTS)/legalize.log 2>&1; then \
	  tail -20 $(CI_REPORTS)/legalize.log; rm -f $@; exit 1; \
	fi
	@grep -E "Total Placement Failures|max displacement" $(CI_REPORTS)/legalize.log

ci-check-placed: ci-check-placed-func ci-check-placed-shift ci-legalize
	@echo "check-placed: layout on $(notdir $(LEGAL_DB))"
	@status=0; \
	env $(CI_CHECK_ENV) RGE_PLACED_DB=$(LEGAL_DB) RGE_MODE=layout openroad -no_init -no_splash -exit -threads 1 \
	  $(RGE_ROOT)/flow/check_placed.tcl > $(CI_REPORTS)/check_placed_layout.log 2>&1 || status=1; \
	grep -E "^(FAIL|check|timing):|Error" $(CI_REPORTS)/check_placed_layout.log || true; \
	exit $$status

ci-check-floorplan: ci-legalize
	openroad -python -no_splash -exit $(RGE_ROOT)/scripts/check_floorplan.py \
	  --db $(LEGAL_DB) --settings flow/config.mk 2>&1 | tee $(CI_REPORTS)/check_floorplan.log

ci-check-floorplan-fault: ci-legalize
	$(call floorplan_fault,$(LEGAL_DB))

model:
	bash model/murphi/run.sh

bench:
	bash scripts/run_bench.sh

# Bench runs outside design.json, each on its own build of the bench: COUNT
# up to its saturation, the long ladder case, the drain cases alone, and
# builds with four and five channels. Each fault target gives its run a
# wrong expectation, a configuration write before the drain bound, or a
# dispatcher without its drain hold, which must fail it.
CHECKS := $(RGE_ROOT)/build/checks
SATURATION_RUN := +test=ring +seed=1 +saturate=65535 +watchdog_ns=40000000
LADDER_RUN := +test=ladder +seed=1 +watchdog_ns=60000000
DRAIN_BOUND_RUN := +test=drain_bound +seed=1
DRAIN_HOLD_RUN := +test=drain_hold +seed=1
DRAIN_HOLD_FILE := rtl/rge_sample_dispatch.sv
DRAIN_HOLD_LINE := assign draining[k] = active && (stopping || !enable_c[k]);

.PHONY: saturation saturation-fault ladder ladder-fault drain-bound drain-bound-fault drain-hold \
  drain-hold-fault bench-channels

saturation:
	RGE_BENCH_OUT=$(CHECKS)/saturation RGE_BENCH_RUNS="$(SATURATION_RUN)" bash scripts/run_bench.sh

saturation-fault: saturation
	@if RGE_BENCH_OUT=$(CHECKS)/saturation RGE_BENCH_BUILD=0 \
	    RGE_BENCH_RUNS="$(SATURATION_RUN) +saturate_ceiling=65534" bash scripts/run_bench.sh; then \
	  echo "saturation-fault: the run passed a ceiling of 0xFFFE"; exit 1; \
	elif grep -q "^BENCH FAIL" $(CHECKS)/saturation/logs/*saturate_ceiling*.log; then \
	  echo "saturation-fault: the run failed on a ceiling of 0xFFFE, as it must"; \
	else \
	  echo "saturation-fault: the run could not run"; exit 1; \
	fi

ladder:
	RGE_BENCH_OUT=$(CHECKS)/ladder RGE_BENCH_RUNS="$(LADDER_RUN) +cases=tests/cases/ladder" bash scripts/run_bench.sh

# Flip bit 28 of the range in the expected record of ladder step 4
ladder-fault: ladder
	@rm -rf $(CHECKS)/ladder/bad && cp -r tests/cases/ladder $(CHECKS)/ladder/bad
	python3 -c "import sys; path = sys.argv[1]; lines = open(path).read().splitlines(); \
	  lines[32] = '%08x' % (int(lines[32], 16) ^ 0x10000000); open(path, 'w').write('\n'.join(lines) + '\n')" \
	  $(CHECKS)/ladder/bad/expect_0.hex
	@if RGE_BENCH_OUT=$(CHECKS)/ladder RGE_BENCH_BUILD=0 \
	    RGE_BENCH_RUNS="$(LADDER_RUN) +cases=$(CHECKS)/ladder/bad" bash scripts/run_bench.sh; then \
	  echo "ladder-fault: the run passed a wrong range"; exit 1; \
	elif grep -q "^BENCH FAIL" $(CHECKS)/ladder/logs/*bad*.log; then \
	  echo "ladder-fault: the run failed on a wrong range, as it must"; \
	else \
	  echo "ladder-fault: the run could not run"; exit 1; \
	fi

drain-bound:
	RGE_BENCH_OUT=$(CHECKS)/drain_bound RGE_BENCH_RUNS="$(DRAIN_BOUND_RUN)" bash scripts/run_bench.sh

# Write CODE_CFG at 64 sample periods and 64 core cycles after the disable
drain-bound-fault: drain-bound
	@rm -f $(CHECKS)/drain_bound/logs/*early_config*.log
	@if RGE_BENCH_OUT=$(CHECKS)/drain_bound RGE_BENCH_BUILD=0 \
	    RGE_BENCH_RUNS="$(DRAIN_BOUND_RUN) +early_config=1" bash scripts/run_bench.sh; then \
	  echo "drain-bound-fault: the run passed a configuration write before the drain ended"; exit 1; \
	elif grep -q "^BENCH FAIL" $(CHECKS)/drain_bound/logs/*early_config*.log; then \
	  echo "drain-bound-fault: the run failed on a configuration write before the drain ended, as it must"; \
	else \
	  echo "drain-bound-fault: the run could not run"; exit 1; \
	fi

drain-hold:
	RGE_BENCH_OUT=$(CHECKS)/drain_hold RGE_BENCH_RUNS="$(DRAIN_HOLD_RUN)" bash scripts/run_bench.sh

# The same run on a copy of the sources whose dispatcher never marks a
# channel as draining, so it holds no descriptor during a drain
drain-hold-fault:
	@rm -rf $(CHECKS)/drain_hold_fault/src
	python3 scripts/rtl_fault.py --file $(DRAIN_HOLD_FILE) --remove '$(DRAIN_HOLD_LINE)' \
	  --out $(CHECKS)/drain_hold_fault/src
	@rm -f $(CHECKS)/drain_hold_fault/logs/*.log
	@if RGE_BENCH_OUT=$(CHECKS)/drain_hold_fault RGE_BENCH_RUNS="$(DRAIN_HOLD_RUN)" \
	    bash scripts/run_bench.sh $(CHECKS)/drain_hold_fault/src/design.json; then \
	  echo "drain-hold-fault: the run passed a dispatcher that holds no descriptor during a drain"; exit 1; \
	elif grep -q "^BENCH FAIL" $(CHECKS)/drain_hold_fault/logs/*drain_hold*.log; then \
	  echo "drain-hold-fault: the run failed on a dispatcher that holds no descriptor during a drain, as it must"; \
	else \
	  echo "drain-hold-fault: the run could not run"; exit 1; \
	fi

bench-channels:
	@status=0; \
	for channels in 4 5; do \
	  RGE_BENCH_OUT=$(CHECKS)/channels$$channels RGE_BENCH_CHANNELS=$$channels bash scripts/run_bench.sh || status=1; \
	done; \
	exit $$status

# Stop and restart runs on the RTL and on the final netlist, summed in
# build/stop_restart. STOP_RESTART_ARGS can name another database or netlist
# (--db, --netlist), keep the designs of an earlier summary (--merge) and
# write the tables of doc/stop_restart.rst (--update-doc).
STOP_RESTART := $(RGE_ROOT)/build/stop_restart
STOP_RESTART_ARGS ?=
STOP_RESTART_FAULT := $(STOP_RESTART)/fault
STOP_RESTART_SHORT := --designs rtl --stop-seeds 1 --reset-seeds 1 --random-start-seeds ""

.PHONY: stop-restart-report stop-restart-report-fault

stop-restart-report:
	python3 scripts/stop_restart_report.py --out $(STOP_RESTART) $(STOP_RESTART_ARGS)

# Feed the report logs of one good RTL run with a record lost, with clk_ring
# stopped 9 times, with a STAT line reworded, with the accesses after each
# reset left out, with no history read across the history gate's close
# matched and with a history word missed after a reset. It must fail each
# for its own reason, and not merely fail to run. The good run reuses the
# report's RTL bench when one is built.
stop-restart-report-fault:
	rm -rf $(STOP_RESTART_FAULT)
	RGE_BENCH_BUILD=0 python3 scripts/stop_restart_report.py $(STOP_RESTART_SHORT) --bench-out $(STOP_RESTART)/rtl/bench \
	  --out $(STOP_RESTART_FAULT)/good
	@status=0; \
	for fault in lost:stop_restart:'s/lost 0, duplicated 0$$/lost 1, duplicated 0/':'records lost 1, duplicated 0' \
	    stops:stop_restart:'s/clk_ring [0-9]* lost [0-9]* paused$$/clk_ring 5 lost 4 paused/':'clk_ring stopped 9 times during the workload' \
	    stat:stop_restart:'s/^STAT records matched/STAT records compared/':'STAT line(s) not understood' \
	    first:resets:'s/\(first cycle.\) .*$$/\1 none/':'without an access in the first cycle after it' \
	    sweep:stop_restart:'s/\(stepped across the gate close [0-9]*\), matched [0-9]*/\1, matched 0/':'history reads stepped across the gate close matched 0' \
	    history:resets:'s/\(ts reset with the gates closed.\) 2 of 2/\1 1 of 2/':'history read after the ts reset matched 1 of 2'; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; run=$${rest%%:*}; rest=$${rest#*:}; edit=$${rest%%:*}; reason=$${rest#*:}; \
	  mkdir -p $(STOP_RESTART_FAULT)/$$name/logs; \
	  cp $(STOP_RESTART)/rtl/bench/logs/test_*.log $(STOP_RESTART_FAULT)/$$name/logs/; \
	  sed -i -e "$$edit" $(STOP_RESTART_FAULT)/$$name/logs/test_$${run}_seed_1.log; \
	  if python3 scripts/stop_restart_report.py $(STOP_RESTART_SHORT) --logs $(STOP_RESTART_FAULT)/$$name/logs \
	      --out $(STOP_RESTART_FAULT)/$$name > $(STOP_RESTART_FAULT)/$$name/report.log 2>&1; then \
	    echo "stop-restart-report-fault: $$name: the report passed"; status=1; \
	  elif grep -q "^STOP RESTART REPORT FAIL$$" $(STOP_RESTART_FAULT)/$$name/report.log && \
	      grep -q "FAIL .*$$reason" $(STOP_RESTART_FAULT)/$$name/summary.txt; then \
	    echo "stop-restart-report-fault: $$name: the report failed with '$$reason', as it must"; \
	  else \
	    echo "stop-restart-report-fault: $$name: the report failed for another reason"; \
	    tail -5 $(STOP_RESTART_FAULT)/$$name/report.log; status=1; \
	  fi; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(RGE_BUILD)/results $(RGE_BUILD)/logs $(RGE_BUILD)/reports $(RGE_BUILD)/objects $(KEYS)

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh
