# ==============================================================================
# Makefile : build of the malmesbury_oc block
# ==============================================================================

DESIGN_NAME := malmesbury_oc
BUILD_DIR   ?= build/$(DESIGN_NAME)
FILE_LIST   ?= rtl/files.f
SDC_FILE    ?= constraints/func.sdc
THREADS     ?= 8
PICTURE     ?= doc/images/placed.png
ROUTED_PICTURE ?= doc/images/routed.png

include tools/tools.mk
include tools/sim.mk
include tools/check.mk
include tools/equiv.mk

FLOW_HOME   ?= /opt/orfs/flow
PLATFORM    := asap7
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

BUILD       := $(abspath $(BUILD_DIR))
STAMPS      := $(BUILD)/stamps
ORFS_DIR    := $(BUILD)/orfs
RESULTS     := $(ORFS_DIR)/results
SYNTH_DIR   := $(BUILD)/synth
FLOOR_DIR   := $(BUILD)/floorplan
PLACE_DIR   := $(BUILD)/place
CTS_DIR     := $(BUILD)/cts
GRT_DIR     := $(BUILD)/grt
ROUTE_DIR   := $(BUILD)/route
FINAL_DIR   := $(BUILD)/final

SDC_PATH    := $(abspath $(SDC_FILE))

.PHONY: all synth floorplan place cts grt route final picture picture-routed check \
  check-floorplan check-floorplan-bad check-route check-route-bad slvt clean ci signoff tools-check
all: final

# ------------------------------------------------------------------------------
# Stage cache
# ------------------------------------------------------------------------------
# A stage runs again only when the sha256 of its input files and settings
# differs from its stamp. Each stage hashes the stamp of the stage before
# it, so a change reruns that stage and all after it, never those before.
# The run time of each stage that runs goes to runtime.txt in its folder.

# $(1) input files, $(2) names of settings. The expanded settings are
# hashed from a file that make fills when it expands the recipe.
define newline


endef
$(shell mkdir -p $(STAMPS))
settings_text = $(foreach name,$(1),$(name)=$($(name))$(newline))

run_stage = $(file >$(STAMPS)/$@.settings,$(call settings_text,$(2))) \
  hash=$$(cat $(1) $(STAMPS)/$@.settings | sha256sum | cut -c1-64); \
  if [ "$$hash" = "$$(cat $(STAMPS)/$@ 2>/dev/null)" ]; then \
    echo "$@: inputs unchanged, stage kept"; \
  else \
    start=$$(date +%s); \
    rm -f $(STAMPS)/$@ && $(MAKE) --no-print-directory run-$@ && echo "$$hash" > $(STAMPS)/$@ \
      && echo "$@: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$@/runtime.txt; \
  fi

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------
include flow/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(ORFS_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(ORFS_DIR)/logs \
  REPORTS_DIR=$(ORFS_DIR)/reports OBJECTS_DIR=$(ORFS_DIR)/objects \
  NUM_CORES=$(THREADS) SDC_FILE=$(SDC_PATH) FLOW_SDC_FILE=$(SDC_PATH) \
  DONT_USE_CELLS='$(DONT_USE_LIST)' $(PNR_FLOW_ARGS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
SLOW_CELLS   = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

RTL_WORDS   := $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(FILE_LIST) 2>/dev/null | grep -v '^[[:space:]]*+' )
RTL_FILES   := $(foreach file,$(RTL_WORDS),$(or $(wildcard $(file)),$(dir $(FILE_LIST))$(file)))
NETLIST     := $(SYNTH_DIR)/$(DESIGN_NAME).v

SYNTH_ENV = DESIGN_NAME=$(DESIGN_NAME) SYNTH_FILE_LIST=$(FILE_LIST) SYNTH_SDC=$(SDC_PATH) \
  SYNTH_NETLIST=$(NETLIST) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_THREADS=$(THREADS) \
  SYNTH_LIB_FILES='$(strip $(SLOW_CELLS)) $(LIB_DIR)/$(MACRO_NAME).lib' \
  SYNTH_DONT_USE='$(DONT_USE_LIST)'
SYNTH_INPUTS   = $(FILE_LIST) $(RTL_FILES) $(SDC_PATH) $(SYNTH_SCRIPT)
SYNTH_SETTINGS = SYNTH_CMD SYNTH_ENV DONT_USE_LIST ASAP7_USE_VT

synth:
	@$(call run_stage,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

run-synth:
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp $(SYNTH_ENV) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log
	python3 scripts/slvt_share.py $(NETLIST) | tee $(SYNTH_DIR)/slvt_share.txt

# ------------------------------------------------------------------------------
# Floorplan: outline, scan swap, pins, macros, taps and grid
# ------------------------------------------------------------------------------
FLOOR_INPUTS   = $(STAMPS)/synth $(NETLIST) $(SDC_PATH) \
  $(addprefix flow/scripts/,outline.tcl scan_swap.tcl pins.tcl floorplan_geometry.tcl \
    macro_place.tcl tapcell.tcl pdn.tcl derate.tcl)
FLOOR_SETTINGS = ORFS DESIGN_NAME ASAP7_USE_VT CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
  ADDITIONAL_LEFS ADDITIONAL_LIBS DONT_USE_LIST PLACE_SITE \
  $(filter FLOOR_% MACRO_ROWS_%,$(.VARIABLES)) \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL POST_SYNTH_TCL IO_CONSTRAINTS MACRO_PLACEMENT_TCL \
  TAPCELL_TCL PDN_TCL PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_RAIL_COLUMNS PDN_MACRO_COLUMNS

floorplan: synth
	@$(call run_stage,$(FLOOR_INPUTS),$(sort $(FLOOR_SETTINGS)))

run-floorplan:
	rm -rf $(FLOOR_DIR) $(RESULTS) && mkdir -p $(FLOOR_DIR) $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_PATH) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOOR_DIR)/

# ------------------------------------------------------------------------------
# Placement: scan stitch, global placement, repair and legalization
# ------------------------------------------------------------------------------
PLACE_STEPS    = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
  do-3_6_place_repair_timing
PLACE_INPUTS   = $(STAMPS)/floorplan \
  $(addprefix flow/scripts/,scan_stitch.tcl report_place.tcl floorplan_geometry.tcl)
PLACE_SETTINGS = ORFS PLACE_STEPS SCAN_CHAINS SCAN_CLOCK_CHAINS PLACE_DENSITY \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN TNS_END_PERCENT SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN OR_SEED POST_GLOBAL_PLACE_SKIP_IO_TCL

place: floorplan
	@$(call run_stage,$(PLACE_INPUTS),$(sort $(PLACE_SETTINGS)))

run-place:
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(FLOOR_DIR)/2_floorplan.odb $(FLOOR_DIR)/2_floorplan.sdc $(RESULTS)/
	$(ORFS) $(PLACE_STEPS)
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/scan_chains.txt $(PLACE_DIR)/
	STAGE_DB=$(PLACE_DIR)/3_place.odb STAGE_DIR=$(PLACE_DIR) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) \
	  > $(PLACE_DIR)/report.log 2>&1 || { tail -30 $(PLACE_DIR)/report.log; exit 1; }
	cat $(PLACE_DIR)/timing.txt
	python3 scripts/slvt_share.py $(PLACE_DIR)/$(DESIGN_NAME).def | tee $(PLACE_DIR)/slvt_share.txt
	python3 scripts/check_floorplan.py --config flow/config.mk $(PLACE_DIR)/$(DESIGN_NAME).def \
	  | tee $(PLACE_DIR)/check_floorplan.txt

# ------------------------------------------------------------------------------
# Clock tree: trees, macro clocks on the register tree, timing repair
# ------------------------------------------------------------------------------
# Each stage after placement reports into its folder with report_stage.tcl.
# $(1) database in the results, $(2) stage folder, $(3) parasitics
# (placement, global_routing or extraction).
stage_report = STAGE_DB=$(1) STAGE_DIR=$(2) STAGE_PARASITICS=$(3) \
  $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_stage.tcl) \
  > $(2)/report.log 2>&1 || { tail -30 $(2)/report.log; exit 1; }

CTS_INPUTS   = $(STAMPS)/place \
  $(addprefix flow/scripts/,cts_prepare.tcl cts_repair.tcl report_stage.tcl)
CTS_SETTINGS = ORFS CTS_ARGS SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL \
  CTS_WIRE_LAYER MACRO_CLOCK_PIN MACRO_CLOCK_BUFFER MACRO_CLOCK_LATE MACRO_CLOCK_TOLERANCE \
  MACRO_CLOCK_ROUNDS MACRO_CLOCK_REACH \
  CLOCK_GATE_CELLS CLOCK_GATE_OUTPUT CLOCK_GATE_SINKS SETUP_SLACK_MARGIN \
  CTS_HOLD_MARGIN SCAN_ENABLE_PORT TNS_END_PERCENT OR_SEED

cts: place
	@$(call run_stage,$(CTS_INPUTS),$(sort $(CTS_SETTINGS)))

run-cts:
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(PLACE_DIR)/3_place.odb $(PLACE_DIR)/3_place.sdc $(RESULTS)/
	$(ORFS) do-4_1_cts do-4_cts
	cp $(ORFS_DIR)/logs/4_1_cts.log $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(CTS_DIR)/
	$(call stage_report,4_cts.odb,$(CTS_DIR),placement)
	cat $(CTS_DIR)/timing.txt

# ------------------------------------------------------------------------------
# Global route: routing, repair on the routes, congestion
# ------------------------------------------------------------------------------
GRT_INPUTS   = $(STAMPS)/cts $(addprefix flow/scripts/,grt_setup.tcl report_stage.tcl)
GRT_SETTINGS = ORFS PRE_GLOBAL_ROUTE_TCL GRT_LAYER_ADJUSTMENTS GLOBAL_ROUTE_ARGS \
  SKIP_INCREMENTAL_REPAIR SKIP_ANTENNA_REPAIR SETUP_SLACK_MARGIN ROUTE_HOLD_MARGIN \
  TNS_END_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER OR_SEED

grt: cts
	@$(call run_stage,$(GRT_INPUTS),$(sort $(GRT_SETTINGS)))

run-grt:
	rm -rf $(GRT_DIR) && mkdir -p $(GRT_DIR)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(CTS_DIR)/4_cts.odb $(CTS_DIR)/4_cts.sdc $(RESULTS)/
	$(ORFS) do-5_1_grt
	cp $(ORFS_DIR)/logs/5_1_grt.log $(ORFS_DIR)/reports/congestion.rpt $(RESULTS)/5_1_grt.odb \
	  $(RESULTS)/5_1_grt.sdc $(GRT_DIR)/
	$(call stage_report,5_1_grt.odb,$(GRT_DIR),global_routing)
	{ echo "after repair:"; grep -E 'GRT-90(10|38)' $(GRT_DIR)/5_1_grt.log | tail -1; \
	  echo "first route:"; sed -n '/GRT-0096/,/GRT-0018/p' $(GRT_DIR)/5_1_grt.log | tail -12; \
	  } > $(GRT_DIR)/overflow.txt
	cat $(GRT_DIR)/timing.txt $(GRT_DIR)/overflow.txt

# ------------------------------------------------------------------------------
# Detailed route and filler cells
# ------------------------------------------------------------------------------
ROUTE_INPUTS   = $(STAMPS)/grt
ROUTE_SETTINGS = ORFS DETAILED_ROUTE_END_ITERATION SKIP_ANTENNA_REPAIR_POST_DRT \
  FILL_LIST OR_SEED

route: grt
	@$(call run_stage,$(ROUTE_INPUTS),$(sort $(ROUTE_SETTINGS)))

run-route:
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	cp $(GRT_DIR)/5_1_grt.odb $(GRT_DIR)/5_1_grt.sdc $(RESULTS)/
	$(ORFS) FILL_CELLS='$(FILL_LIST)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_DIR)/logs/5_2_route.log $(ORFS_DIR)/reports/5_route_drc.rpt \
	  $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROUTE_DIR)/
	grep -E 'DRT-0199|DRT-0267' $(ROUTE_DIR)/5_2_route.log | tail -2 > $(ROUTE_DIR)/drc.txt
	grep -E '^Total wire length|^Total number of vias' $(ROUTE_DIR)/5_2_route.log >> $(ROUTE_DIR)/drc.txt
	cat $(ROUTE_DIR)/drc.txt

# ------------------------------------------------------------------------------
# Final: grid analysis, DEF, netlist, GDS and sign-off views
# ------------------------------------------------------------------------------
FINAL_INPUTS   = $(STAMPS)/route $(addprefix flow/scripts/,final_prepare.tcl report_stage.tcl) \
  scripts/check_floorplan.py scripts/power_sources.py
FINAL_SETTINGS = ORFS PRE_FINAL_REPORT_TCL GRID_LAYER_RESISTANCE USE_FILL GDS_ALLOW_EMPTY \
  PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

final: route
	@$(call run_stage,$(FINAL_INPUTS),$(sort $(FINAL_SETTINGS)))

run-final:
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	rm -f $(RESULTS)/6_*
	cp $(ROUTE_DIR)/5_route.odb $(ROUTE_DIR)/5_route.sdc $(RESULTS)/
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN_NAME).def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN_NAME).sdc
	cp $(RESULTS)/6_final.odb $(ORFS_DIR)/logs/6_report.log $(FINAL_DIR)/
	$(call stage_report,6_final.odb,$(FINAL_DIR),extraction)
	python3 scripts/check_floorplan.py --config flow/config.mk $(FINAL_DIR)/$(DESIGN_NAME).def \
	  | tee $(FINAL_DIR)/check_floorplan.txt
	python3 scripts/power_sources.py $(FINAL_DIR)/$(DESIGN_NAME).def --layer M9 --pitch 50 \
	  -o $(FINAL_DIR)/power_sources.toml
	cat $(FINAL_DIR)/timing.txt

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------
PLACED_DEF = $(PLACE_DIR)/$(DESIGN_NAME).def

check: check-floorplan slvt check-route

# Router violations and slack of the routed design, unless signoff/pending
# lists them; check-route-bad shows the check failing on planted reports.
check-route: final
	python3 scripts/check_route.py --drc $(ROUTE_DIR)/drc.txt --timing $(FINAL_DIR)/timing.txt

check-route-bad:
	if python3 scripts/check_route.py --drc tests/cases/route_bad/drc.txt \
	    --timing tests/cases/route_bad/timing.txt --pending /dev/null; then \
	  echo "check-route-bad: the planted reports passed"; exit 1; fi
	@echo "check-route-bad: rejected as expected"

check-floorplan: place
	python3 scripts/check_floorplan.py --config flow/config.mk $(PLACED_DEF)

# The recipe passes only if the check rejects the altered layout and names
# every fault that tests/cases/floorplan_bad.sed puts into it.
check-floorplan-bad: place
	sed -f tests/cases/floorplan_bad.sed $(PLACED_DEF) > $(PLACE_DIR)/bad.def
	if python3 scripts/check_floorplan.py --config flow/config.mk $(PLACE_DIR)/bad.def \
	    > $(PLACE_DIR)/check_bad.txt; then \
	  echo "check-floorplan-bad: the altered layout passed"; exit 1; fi
	cat $(PLACE_DIR)/check_bad.txt
	grep -o 'expect: .*' tests/cases/floorplan_bad.sed | cut -d' ' -f2- | while read -r fault; do \
	  grep -qF -- "$$fault" $(PLACE_DIR)/check_bad.txt \
	    || { echo "check-floorplan-bad: missing fault '$$fault'"; exit 1; }; done
	@echo "check-floorplan-bad: rejected as expected"

slvt: synth
	python3 scripts/slvt_share.py $(NETLIST)

picture: place
	mkdir -p $(dir $(PICTURE))
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PLACE_DIR)/placed_full.png \
	  PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef' \
	  $(VIEWER_CMD) flow/scripts/picture.tcl
	magick $(PLACE_DIR)/placed_full.png -resize 50% -colors 32 $(PICTURE)

picture-routed: final
	mkdir -p $(dir $(ROUTED_PICTURE))
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_FILE=$(FINAL_DIR)/routed_full.png \
	  PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef' \
	  PICTURE_VIEW=routed $(VIEWER_CMD) flow/scripts/picture.tcl
	magick $(FINAL_DIR)/routed_full.png -resize 50% -colors 64 $(ROUTED_PICTURE)

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# The whole sign-off run on a build from this checkout, then the project's
# own checks. Every step runs, and the target fails if any of them failed.
signoff: final
	mkdir -p $(BUILD)/signoff-checks
	status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j 10 || status=1; \
	for check in check-floorplan check-route slvt xcheck; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory equiv CHECK_STAGE=place || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECK_STAGE=final || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
