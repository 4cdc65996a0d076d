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
include tools/eco.mk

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
FIX_DIR     := $(BUILD)/fix
MEND_DIR    := $(BUILD)/mend
FINAL_DIR   := $(BUILD)/final

SDC_PATH    := $(abspath $(SDC_FILE))

.PHONY: all synth floorplan place cts grt route fix mend final picture picture-routed check \
  check-floorplan check-floorplan-bad check-route check-route-bad check-read-path \
  check-read-path-bad check-read-path-eco-bad check-line-ends check-line-ends-bad slvt clean ci \
  signoff tools-check
all: final

# ------------------------------------------------------------------------------
# Stage cache
# ------------------------------------------------------------------------------
# A stage runs again only when the sha256 of its input files and settings
# differs from its stamp. Each stage hashes the stamp of the stage before
# it, so a change reruns that stage and all after it, never those before.
# The run time of each stage that runs goes to runtime.txt in its folder.

# $(1) input files, $(2) names of settings, $(3) the stage's folder where it
# is not named as the stage. The expanded settings are hashed from a file
# that make fills when it expands the recipe.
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
      && echo "$@: $$(( $$(date +%s) - start )) s" | tee $(or $(3),$(BUILD)/$@)/runtime.txt; \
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
  CLOCK_GATE_FLAVOUR CLOCK_GATE_CLOCK CLOCK_GATE_ENABLE CLOCK_GATE_ENABLE_MARGIN CLOCK_GATE_DRIVER \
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
# Fix: flavour swaps and timing repair on the routed design
# ------------------------------------------------------------------------------
FIX_INPUTS   = $(STAMPS)/route $(addprefix flow/scripts/,route_fix.tcl flavour_swap.tcl grt_setup.tcl)
FIX_SETTINGS = ORFS FIX_FLAVOUR FIX_READ_PATH_SLACK FIX_SETUP_SLACK FIX_HOLD_SLACK FIX_SWAP_ROUNDS \
  FIX_SWAP_PATHS FILL_LIST GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER ROUTE_HOLD_MARGIN OR_SEED

fix: route
	@$(call run_stage,$(FIX_INPUTS),$(sort $(FIX_SETTINGS)))

run-fix:
	rm -rf $(FIX_DIR) && mkdir -p $(FIX_DIR)
	rm -f $(RESULTS)/5_route.* $(RESULTS)/6_*
	cp $(ROUTE_DIR)/5_route.odb $(ROUTE_DIR)/5_route.sdc $(RESULTS)/
	FIX_DIR=$(FIX_DIR) $(ORFS) FILL_CELLS='$(FILL_LIST)' RUN_LOG_NAME_STEM=5_4_fix \
	  run RUN_SCRIPT=$(abspath flow/scripts/route_fix.tcl) > $(FIX_DIR)/fix.log 2>&1 \
	  || { tail -30 $(FIX_DIR)/fix.log; exit 1; }
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FIX_DIR)/
	rm -f $(FIX_DIR)/fix.spef
	cat $(FIX_DIR)/fix.txt

# ------------------------------------------------------------------------------
# Mend: metal that breaks the kit's rules, mended on the fixed design
# ------------------------------------------------------------------------------
MEND_INPUTS   = $(STAMPS)/fix $(addprefix flow/scripts/,route_mend.tcl flavour_swap.tcl grt_setup.tcl) \
  $(ROUTE_RULES_TCL) $(ROUTE_RULES_LEF)
MEND_SETTINGS = ORFS ROUTE_RULES_LEF MEND_STACK_VIAS FIX_FLAVOUR FIX_READ_PATH_SLACK FIX_SETUP_SLACK \
  FIX_HOLD_SLACK FIX_SWAP_ROUNDS FIX_SWAP_PATHS FILL_LIST \
  GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER OR_SEED

mend: fix
	@$(call run_stage,$(MEND_INPUTS),$(sort $(MEND_SETTINGS)))

run-mend:
	rm -rf $(MEND_DIR) && mkdir -p $(MEND_DIR)
	rm -f $(RESULTS)/5_route.* $(RESULTS)/6_*
	cp $(FIX_DIR)/5_route.odb $(FIX_DIR)/5_route.sdc $(RESULTS)/
	MEND_DIR=$(MEND_DIR) $(ORFS) FILL_CELLS='$(FILL_LIST)' RUN_LOG_NAME_STEM=5_5_mend \
	  run RUN_SCRIPT=$(abspath flow/scripts/route_mend.tcl) > $(MEND_DIR)/mend.log 2>&1 \
	  || { tail -30 $(MEND_DIR)/mend.log; exit 1; }
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(MEND_DIR)/
	rm -f $(MEND_DIR)/mend.spef
	cat $(MEND_DIR)/mend.txt

# ------------------------------------------------------------------------------
# Final: grid analysis, DEF, netlist, GDS and sign-off views
# ------------------------------------------------------------------------------
FINAL_INPUTS   = $(STAMPS)/mend \
  $(addprefix flow/scripts/,final_prepare.tcl report_stage.tcl report_read_path.tcl) \
  scripts/check_floorplan.py scripts/power_sources.py
FINAL_SETTINGS = ORFS PRE_FINAL_REPORT_TCL GRID_LAYER_RESISTANCE USE_FILL GDS_ALLOW_EMPTY \
  PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

final: mend
	@$(call run_stage,$(FINAL_INPUTS),$(sort $(FINAL_SETTINGS)))

# Slack of the bank read and slot capture paths on the extracted design.
# $(1) folder of 6_final.odb and its parasitics, $(2) report folder.
read_path_report = READ_PATH_DB=$(1)/6_final.odb READ_PATH_SPEF=$(1)/$(DESIGN_NAME).spef \
  READ_PATH_DIR=$(2) $(ORFS) LOG_DIR=$(2) RUN_LOG_NAME_STEM=read_path_run \
  run RUN_SCRIPT=$(abspath flow/scripts/report_read_path.tcl) \
  > $(2)/read_path.log 2>&1 || { tail -30 $(2)/read_path.log; exit 1; }

run-final:
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	rm -f $(RESULTS)/6_*
	cp $(MEND_DIR)/5_route.odb $(MEND_DIR)/5_route.sdc $(RESULTS)/
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN_NAME).def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN_NAME).sdc
	cp $(RESULTS)/6_final.odb $(ORFS_DIR)/logs/6_report.log $(FINAL_DIR)/
	$(call stage_report,6_final.odb,$(FINAL_DIR),extraction)
	$(call read_path_report,$(FINAL_DIR),$(FINAL_DIR))
	python3 scripts/check_floorplan.py --config flow/config.mk $(FINAL_DIR)/$(DESIGN_NAME).def \
	  | tee $(FINAL_DIR)/check_floorplan.txt
	python3 scripts/power_sources.py $(FINAL_DIR)/$(DESIGN_NAME).def --layer M9 --pitch 50 \
	  -o $(FINAL_DIR)/power_sources.toml
	cat $(FINAL_DIR)/timing.txt $(FINAL_DIR)/read_path.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views are written from a final folder, this build's unless
# HANDOFF_SOURCE names another (an ECO build's), into HANDOFF_DIR. Each view
# is a stage of its own. It is written again when the sha256 of its inputs
# and settings differs from its stamp, or when one of its files is missing.
HANDOFF_SOURCE   ?= $(FINAL_DIR)
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_MODES    ?= func shift
HANDOFF_CORNERS   = ss ff
HANDOFF_CLOCKS    = clk ring_clk
FLOW_CORNER_ss    = slow
FLOW_CORNER_ff    = fast

HANDOFF_FROM     := $(abspath $(HANDOFF_SOURCE))
HANDOFF_TO       := $(abspath $(HANDOFF_DIR))
HANDOFF_WORK      = $(HANDOFF_TO)/work
HANDOFF_FINAL_DB  = $(HANDOFF_FROM)/6_final.odb
HANDOFF_FINAL     = $(HANDOFF_FROM)/$(DESIGN_NAME)
HANDOFF_FILE      = $(HANDOFF_TO)/$(DESIGN_NAME)
HANDOFF_MODELS    = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)-,$(HANDOFF_CORNERS)))
HANDOFF_VIEWS     = handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-pins \
  $(addprefix handoff-liberty-,$(HANDOFF_MODELS)) $(addprefix handoff-latency-,$(HANDOFF_CORNERS))
HANDOFF_LIBRARY_SETTINGS = PLATFORM_DIR ASAP7_USE_VT MACRO_NAME DESIGN_NAME

# This build's final folder is made first, another one must exist.
HANDOFF_BUILD     = $(if $(filter $(FINAL_DIR),$(HANDOFF_FROM)),final,handoff-source)

.PHONY: handoff handoff-source handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc \
  handoff-pins handoff-check handoff-check-bad

# $(1) input files, $(2) names of settings, $(3) files that the view writes
run_view = $(file >$(STAMPS)/$@.settings,$(call settings_text,$(2))) \
  hash=$$(cat $(1) $(STAMPS)/$@.settings | sha256sum | cut -c1-64); \
  if [ "$$hash" = "$$(cat $(STAMPS)/$@ 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
    echo "$@: inputs unchanged, view kept"; \
  else \
    start=$$(date +%s); \
    rm -f $(STAMPS)/$@ && mkdir -p $(HANDOFF_WORK) && $(MAKE) --no-print-directory run-$@ \
      && echo "$$hash" > $(STAMPS)/$@ \
      && echo "$@: $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_WORK)/$@.runtime; \
  fi

# A session of the layout tool under the stock flow, with its settings in
# the environment. $(1) script, $(2) log name
handoff_session = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/$(1)) RUN_LOG_NAME_STEM=$(2) \
  > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(2).log; exit 1; }

# A model name such as func-ss gives its mode and corner.
model_mode   = $(word 1,$(subst -, ,$(1)))
model_corner = $(word 2,$(subst -, ,$(1)))

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_TO) && ls -l $(DESIGN_NAME)* reports/*

handoff-source:
	@for file in $(HANDOFF_FINAL_DB) $(addprefix $(HANDOFF_FINAL).,def gds v spef); do \
	  test -f $$file || { echo "handoff: no $$file"; exit 1; }; done

# GDS
handoff-gds: $(HANDOFF_BUILD)
	@$(call run_view,$(HANDOFF_FINAL).gds,,$(HANDOFF_FILE).gds)

run-handoff-gds:
	cp $(HANDOFF_FINAL).gds $(HANDOFF_FILE).gds

# Abstract
handoff-lef: $(HANDOFF_BUILD)
	@$(call run_view,$(HANDOFF_FINAL_DB) flow/scripts/handoff_lef.tcl,,$(HANDOFF_FILE).lef)

run-handoff-lef:
	HANDOFF_DB=$(HANDOFF_FINAL_DB) HANDOFF_LEF=$(HANDOFF_FILE).lef \
	  $(call handoff_session,handoff_lef.tcl,$@)

# Netlists: the flow's own, without supply pins, for timing and simulation,
# and one with VDD and VSS on the module and on every cell, for LVS
HANDOFF_NETLIST_INPUTS = $(HANDOFF_FINAL).v $(HANDOFF_FINAL_DB) flow/scripts/handoff_netlist.tcl

handoff-netlist: $(HANDOFF_BUILD)
	@$(call run_view,$(HANDOFF_NETLIST_INPUTS),,$(HANDOFF_FILE).v $(HANDOFF_FILE)_pg.v)

run-handoff-netlist:
	cp $(HANDOFF_FINAL).v $(HANDOFF_FILE).v
	HANDOFF_DB=$(HANDOFF_FINAL_DB) HANDOFF_NETLIST=$(HANDOFF_FILE)_pg.v \
	  $(call handoff_session,handoff_netlist.tcl,$@)

# ASAP7 has one set of extraction rules, so the flow's single extraction
# stands for the maximum RC at SS and the minimum RC at FF.
handoff-spef: $(HANDOFF_BUILD)
	@$(call run_view,$(HANDOFF_FINAL).spef,HANDOFF_CORNERS,$(addprefix $(HANDOFF_FILE)_,$(HANDOFF_CORNERS:=.spef)))

run-handoff-spef:
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_FINAL).spef $(HANDOFF_FILE)_$$corner.spef; done

# Constraints of each mode, and a copy without set_driving_cell for the models
HANDOFF_SDC_OUTPUTS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_FILE)_$(mode).sdc $(HANDOFF_WORK)/$(mode)_model.sdc)

handoff-sdc:
	@$(call run_view,$(addprefix constraints/,$(addsuffix .sdc,$(HANDOFF_MODES))),HANDOFF_MODES,$(HANDOFF_SDC_OUTPUTS))

run-handoff-sdc:
	for mode in $(HANDOFF_MODES); do \
	  cp constraints/$$mode.sdc $(HANDOFF_FILE)_$$mode.sdc; \
	  sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' constraints/$$mode.sdc \
	    > $(HANDOFF_WORK)/$${mode}_model.sdc; \
	  if grep -q set_driving_cell $(HANDOFF_WORK)/$${mode}_model.sdc; then \
	    echo "handoff-sdc: set_driving_cell is left in the $$mode model constraints"; exit 1; fi; \
	done

# Timing models, one session for each mode and corner (the stem, such as
# func-ss, names both)
HANDOFF_MODEL        = $(HANDOFF_FILE)_$(subst -,_,$*).lib
HANDOFF_MODEL_INPUTS = $(HANDOFF_FINAL_DB) $(HANDOFF_FILE)_$(call model_corner,$*).spef \
  $(HANDOFF_WORK)/$(call model_mode,$*)_model.sdc flow/scripts/handoff_timing_model.tcl

handoff-liberty-%: handoff-spef handoff-sdc
	@$(call run_view,$(HANDOFF_MODEL_INPUTS),$(HANDOFF_LIBRARY_SETTINGS),$(HANDOFF_MODEL))

run-handoff-liberty-%:
	HANDOFF_CORNER=$(FLOW_CORNER_$(call model_corner,$*)) HANDOFF_DB=$(HANDOFF_FINAL_DB) \
	  HANDOFF_SPEF=$(HANDOFF_FILE)_$(call model_corner,$*).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(call model_mode,$*)_model.sdc \
	  HANDOFF_LIBRARY=$(DESIGN_NAME)_$(subst -,_,$*) HANDOFF_MODEL=$(HANDOFF_MODEL) \
	  $(call handoff_session,handoff_timing_model.tcl,$@)

# Clock arrival at the port registers in the functional mode, with the
# constraints as sign-off reads them
HANDOFF_LATENCY        = $(HANDOFF_TO)/reports/port_latency_$*.txt
HANDOFF_LATENCY_INPUTS = $(HANDOFF_FINAL_DB) $(HANDOFF_FILE)_$*.spef constraints/func.sdc \
  flow/scripts/port_latency.tcl

handoff-latency-%: handoff-spef
	@$(call run_view,$(HANDOFF_LATENCY_INPUTS),$(HANDOFF_LIBRARY_SETTINGS) CLOCK_GATE_CELLS,$(HANDOFF_LATENCY))

run-handoff-latency-%:
	mkdir -p $(HANDOFF_TO)/reports
	HANDOFF_CORNER=$(FLOW_CORNER_$*) HANDOFF_DB=$(HANDOFF_FINAL_DB) HANDOFF_SPEF=$(HANDOFF_FILE)_$*.spef \
	  HANDOFF_SDC=$(abspath constraints/func.sdc) HANDOFF_REPORT=$(HANDOFF_LATENCY) \
	  $(call handoff_session,port_latency.tcl,$@)
	cat $(HANDOFF_LATENCY)

# Pin order
handoff-pins: $(HANDOFF_BUILD)
	@$(call run_view,$(HANDOFF_FINAL).def scripts/pin_order.py,,$(HANDOFF_FILE)_pins.csv)

run-handoff-pins:
	python3 scripts/pin_order.py $(HANDOFF_FINAL).def -o $(HANDOFF_FILE)_pins.csv

# ------------------------------------------------------------------------------
# Hand-off read-back
# ------------------------------------------------------------------------------
# The LEF, netlists and models are held to the ports of the RTL top, and
# the pin order to the DEF. The timer reads every model back. Every step
# runs, and the target fails if any of them failed.
HANDOFF_CHECK     = $(HANDOFF_WORK)/check
HANDOFF_BAD       = $(HANDOFF_WORK)/check_bad
HANDOFF_BAD_CASE  = tests/cases/handoff_bad.sed
TIMER_CMD         = sta -no_splash -exit

# The clock gate and the macro come in as their behavioural views, so that
# the top elaborates. $(1) file to write
rtl_ports = yosys -q -p 'read_slang -f $(FILE_LIST) $(SIM_VIEW_FILES) --top $(DESIGN_NAME); \
  tee -q -o $(1) portlist $(DESIGN_NAME)'

handoff-check: handoff
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	$(call rtl_ports,$(HANDOFF_CHECK)/rtl_ports.txt)
	status=0; \
	for model in $(subst -,_,$(HANDOFF_MODELS)); do \
	  HANDOFF_LIBERTY=$(HANDOFF_FILE)_$$model.lib HANDOFF_REPORT=$(HANDOFF_CHECK)/liberty_$$model.txt \
	    HANDOFF_CLOCKS='$(HANDOFF_CLOCKS)' DESIGN_NAME=$(DESIGN_NAME) \
	    $(TIMER_CMD) flow/scripts/handoff_liberty_check.tcl || status=1; \
	done; \
	python3 scripts/check_handoff.py --design $(DESIGN_NAME) --rtl-ports $(HANDOFF_CHECK)/rtl_ports.txt \
	  --lef $(HANDOFF_FILE).lef --netlist $(HANDOFF_FILE).v --pg-netlist $(HANDOFF_FILE)_pg.v \
	  $(foreach model,$(subst -,_,$(HANDOFF_MODELS)),--liberty-report $(HANDOFF_CHECK)/liberty_$(model).txt) \
	  --clocks '$(HANDOFF_CLOCKS)' --pins $(HANDOFF_FILE)_pins.csv --def $(HANDOFF_FINAL).def \
	  > $(HANDOFF_CHECK)/check.txt || status=1; \
	cat $(HANDOFF_CHECK)/check.txt; \
	exit $$status

# The recipe passes only if the check rejects the altered pin order and
# names every fault that the case expects.
handoff-check-bad: handoff-pins
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	sed -f $(HANDOFF_BAD_CASE) $(HANDOFF_FILE)_pins.csv > $(HANDOFF_BAD)/pins.csv
	@! cmp -s $(HANDOFF_FILE)_pins.csv $(HANDOFF_BAD)/pins.csv \
	  || { echo "handoff-check-bad: $(HANDOFF_BAD_CASE) changed nothing"; exit 1; }
	$(call rtl_ports,$(HANDOFF_BAD)/rtl_ports.txt)
	if python3 scripts/check_handoff.py --design $(DESIGN_NAME) --rtl-ports $(HANDOFF_BAD)/rtl_ports.txt \
	    --pins $(HANDOFF_BAD)/pins.csv --def $(HANDOFF_FINAL).def > $(HANDOFF_BAD)/check.txt; then \
	  cat $(HANDOFF_BAD)/check.txt; echo "handoff-check-bad: the altered pin order passed"; exit 1; fi
	cat $(HANDOFF_BAD)/check.txt
	grep -o 'expect: .*' $(HANDOFF_BAD_CASE) | cut -d' ' -f2- | while read -r fault; do \
	  grep -qF -- "$$fault" $(HANDOFF_BAD)/check.txt \
	    || { echo "handoff-check-bad: missing fault '$$fault'"; exit 1; }; done
	@echo "handoff-check-bad: rejected as expected"

# ------------------------------------------------------------------------------
# ECO: a late change on the closed database
# ------------------------------------------------------------------------------
# The frozen RTL and scripts stay as they are. The change stands as patches
# in eco/, applied to a copy of rtl/ in the ECO build folder, and the copy is
# synthesized with the block's own script and settings. The ECO stage copies
# the fan-in cones of the changed and new registers and clock gates
# (ECO_REGISTERS) from that netlist into the routed database of the base
# build's final stage, and routes them. Outline, pins, macros and grid stay.
ECO_BUILD_DIR  ?= build/$(DESIGN_NAME)-eco
ECO_BASE_DIR   ?= $(BUILD_DIR)
ECO_SOURCE     ?= .
ECO_PATCHES    ?= $(sort $(wildcard eco/*.patch))
ECO_REGISTERS  ?= eco/changed_registers.txt
ECO_REWIRED    ?= eco/rewired_registers.txt
ECO_POOLS      ?= eco/value_pools.txt
ECO_HAND_FIXES ?= eco/hand_fixes.txt

ECO_BUILD      := $(abspath $(ECO_BUILD_DIR))
ECO_BASE       := $(abspath $(ECO_BASE_DIR))
ECO_DIR         = $(BUILD)/eco
ECO_LIB_FILES   = $(strip $(SLOW_CELLS)) $(LIB_DIR)/$(MACRO_NAME).lib
ECO_SOLVER     ?= z3 -in
ECO_REBUILD     = $(if $(filter 1,$(ECO_REBUILD_LOGIC)),$(ECO_REBUILD_COMMAND))

# The ECO build's own stages run in a make of their own on that folder. Its
# scan chains stand in final/scan_chains.txt (SCAN_CHAIN_FILE for scan-shift).
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) FILE_LIST=$(ECO_BUILD)/rtl/files.f \
  ECO_BUILD_DIR=$(ECO_BUILD) ECO_BASE_DIR=$(ECO_BASE)

.PHONY: skew-bound picture-eco eco eco-rtl eco-synth eco-registers eco-layout eco-final check-eco-def check-eco-def-bad

eco: eco-synth
	@$(ECO_MAKE) eco-final
	@cat $(ECO_BUILD)/final/eco.txt

# Patched copies of rtl/, design.json and every other folder or file that a
# patch touches, with the RTL file list and the design description pointing
# into the copy. Sign-off reads the patched design from there.
ECO_FOLDERS = $(sort rtl design.json $(foreach patch,$(ECO_PATCHES), \
  $(shell sed -n 's,^+++ b/\([^/]*\)\(/.*\)\?$$,\1,p' $(patch))))

eco-rtl:
	@test -n "$(ECO_PATCHES)" || { echo "eco-rtl: no patch in eco/"; exit 1; }
	mkdir -p $(ECO_BUILD)
	for folder in $(ECO_FOLDERS); do \
	  rm -rf $(ECO_BUILD)/$$folder && cp -r $(ECO_SOURCE)/$$folder $(ECO_BUILD)/$$folder || exit 1; done
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "eco-rtl: $$patch does not apply"; exit 1; }; done
	sed -i 's,^\(+incdir+\)\?rtl/,\1$(ECO_BUILD)/rtl/,' $(ECO_BUILD)/rtl/files.f
	sed -i 's,"\(rtl\|tb\)/,"$(ECO_BUILD_DIR)/\1/,' $(ECO_BUILD)/design.json

eco-synth: eco-rtl
	@$(ECO_MAKE) synth

# Registers and clock gates whose input logic differs between the base's
# synthesis and the patched one, as patterns for eco/changed_registers.txt.
# Most of them need the solver, so this takes about a quarter of an hour.
eco-registers: eco-synth
	@test -f $(ECO_BASE)/synth/$(DESIGN_NAME).v || { echo "eco-registers: no $(ECO_BASE)/synth/$(DESIGN_NAME).v"; exit 1; }
	python3 scripts/eco_patch.py --patched $(ECO_BUILD)/synth/$(DESIGN_NAME).v \
	  --base $(ECO_BASE)/synth/$(DESIGN_NAME).v --liberty $(ECO_LIB_FILES) --solver '$(ECO_SOLVER)' \
	  --list-changed $(ECO_BUILD)/changed_registers.txt
	grep -v '^#' $(ECO_BUILD)/changed_registers.txt

# Edits, placement, scan, clock, repair and routing of the change
ECO_LAYOUT_INPUTS   = $(STAMPS)/synth $(NETLIST) $(ECO_BASE)/stamps/final \
  $(abspath $(ECO_REGISTERS) $(ECO_REWIRED) $(ECO_POOLS) $(ECO_HAND_FIXES)) scripts/eco_patch.py scripts/write_netlist.tcl \
  scripts/eco_hand.py $(addprefix flow/scripts/,eco.tcl eco_procs.tcl eco_arrivals.tcl grt_setup.tcl) $(ECO_REPAIR_TCL) \
  $(ECO_ROUTED_REPAIR_TCL) $(ECO_REBUILD_SCRIPT) $(if $(ECO_REBUILD_SLACK),$(abspath $(ECO_REBUILD_SLACK))) \
  $(ROUTE_RULES_TCL) $(ROUTE_RULES_LEF)
ECO_LAYOUT_SETTINGS = ORFS ROUTE_RULES_LEF ECO_BASE ECO_SOLVER DONT_USE_LIST FILL_LIST ECO_REPAIR_ARGS ECO_HOLD_ARGS ECO_REPAIR_TCL ECO_ROUTED_REPAIR_TCL \
  ECO_CELL_PREFIX ECO_TAP_CELL ECO_TAP_DIRECT ECO_REPAIR_ROUNDS ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_ROUNDS \
  ECO_ROUTE_ROUNDS ECO_ROUTE_CALLS ECO_CELL_PADDING ECO_SPREAD_DENSITY ECO_COLUMN_DENSITY ECO_SETUP_MARGIN ECO_REGISTER_CELL ECO_LOGIC_VT ECO_TREE_REACH ECO_TREE_ROOT_CELL ECO_TREE_LEAF_CELL \
  ECO_CLOCK_LEAF_JOIN ECO_CLOCK_LEAF_LOADS ECO_HAND ECO_HAND_PREFIX ECO_REPAIR_NEW_ONLY \
  ECO_PIN_TAPS ECO_FREE_TREES ECO_RESTORE_LOADS ECO_FIX_CLOSED \
  SETUP_SLACK_MARGIN SCAN_ENABLE_PORT CLOCK_GATE_CELLS CLOCK_GATE_OUTPUT OR_SEED ECO_REBUILD_LOGIC \
  ECO_REBUILD_MARGIN ECO_REBUILD_SLACK

eco-layout: synth
	@test "$(BUILD)" = "$(ECO_BUILD)" || { echo "eco-layout: runs in the ECO build only (make eco)"; exit 1; }
	@for file in $(ECO_BASE)/final/6_final.odb $(ECO_BASE)/final/$(DESIGN_NAME).spef \
	    $(ECO_BASE)/place/scan_chains.txt $(ECO_BASE)/stamps/final $(abspath $(ECO_REGISTERS)); do \
	  test -f $$file || { echo "eco: no $$file"; exit 1; }; done
	@$(call run_stage,$(ECO_LAYOUT_INPUTS),$(sort $(ECO_LAYOUT_SETTINGS)),$(ECO_DIR))

run-eco-layout:
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	NETLIST_DB=$(ECO_BASE)/final/6_final.odb NETLIST_FILE=$(ECO_DIR)/routed.v \
	  $(PNR_CMD) scripts/write_netlist.tcl > $(ECO_DIR)/routed_netlist.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/routed_netlist.log; exit 1; }
	$(if $(strip $(ECO_REBUILD)),ECO_DB=$(ECO_BASE)/final/6_final.odb \
	  ECO_SPEF=$(ECO_BASE)/final/$(DESIGN_NAME).spef ECO_ARRIVALS=$(ECO_DIR)/arrivals.tsv \
	  $(ORFS) LOG_DIR=$(ECO_DIR) RUN_LOG_NAME_STEM=eco_arrivals \
	  run RUN_SCRIPT=$(abspath flow/scripts/eco_arrivals.tcl) > $(ECO_DIR)/arrivals.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/arrivals.log; exit 1; })
	$(if $(filter 1,$(ECO_HAND)),python3 scripts/eco_hand.py --routed $(ECO_DIR)/routed.v \
	  --patched $(NETLIST) --liberty $(ECO_LIB_FILES) --prefix $(ECO_HAND_PREFIX) \
	  --vt $(ECO_LOGIC_VT) --register-cell $(ECO_REGISTER_CELL) --fixes $(abspath $(ECO_HAND_FIXES)) \
	  --edits $(ECO_DIR)/hand.tcl \
	  > $(ECO_DIR)/hand.txt || { cat $(ECO_DIR)/hand.txt; exit 1; })
	python3 scripts/eco_patch.py --patched $(NETLIST) --routed $(ECO_DIR)/routed.v \
	  $(if $(filter 1,$(ECO_HAND)),--pre-edits $(ECO_DIR)/hand.tcl) \
	  --registers $(abspath $(ECO_REGISTERS)) --rewired $(abspath $(ECO_REWIRED)) \
	  --pools $(abspath $(ECO_POOLS)) --liberty $(ECO_LIB_FILES) --prefix $(ECO_CELL_PREFIX) \
	  $(if $(strip $(ECO_REBUILD)),--arrivals $(ECO_DIR)/arrivals.tsv --rebuild-dir $(ECO_DIR)/cone \
	    --rebuild-margin $(ECO_REBUILD_MARGIN) --rebuild "$(ECO_REBUILD)" \
	    $(if $(ECO_REBUILD_SLACK),--rebuild-slack $(abspath $(ECO_REBUILD_SLACK)))) \
	  --solver '$(ECO_SOLVER)' --edits $(ECO_DIR)/edits.tcl > $(ECO_DIR)/patch.txt \
	  || { cat $(ECO_DIR)/patch.txt; exit 1; }
	cat $(ECO_DIR)/patch.txt
	ECO_DB=$(ECO_BASE)/final/6_final.odb ECO_SPEF=$(ECO_BASE)/final/$(DESIGN_NAME).spef \
	  ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_CHAINS=$(ECO_BASE)/place/scan_chains.txt ECO_DIR=$(ECO_DIR) \
	  ECO_FILL_CELLS='$(FILL_LIST)' ECO_DONT_USE='$(DONT_USE_LIST)' \
	  ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)' ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' ECO_REPAIR_TCL='$(ECO_REPAIR_TCL)' \
	  ECO_ROUTED_REPAIR_TCL='$(ECO_ROUTED_REPAIR_TCL)' ECO_REPAIR_NEW_ONLY=$(ECO_REPAIR_NEW_ONLY) \
	  ECO_PIN_TAPS=$(ECO_PIN_TAPS) ECO_FREE_TREES=$(ECO_FREE_TREES) ECO_RESTORE_LOADS=$(ECO_RESTORE_LOADS) \
	  ECO_FIX_CLOSED=$(ECO_FIX_CLOSED) \
	  $(ORFS) LOG_DIR=$(ECO_DIR) RUN_LOG_NAME_STEM=eco_run \
	  run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/eco.log; exit 1; }
	cat $(ECO_DIR)/eco.txt

# Final views of the changed database, as the base's final stage writes them
ECO_FINAL_INPUTS   = $(STAMPS)/eco-layout \
  $(addprefix flow/scripts/,final_prepare.tcl report_stage.tcl report_read_path.tcl) \
  scripts/check_floorplan.py scripts/power_sources.py
ECO_FINAL_SETTINGS = ORFS PRE_FINAL_REPORT_TCL GRID_LAYER_RESISTANCE USE_FILL GDS_ALLOW_EMPTY \
  PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

eco-final: eco-layout
	@test "$(BUILD)" = "$(ECO_BUILD)" || { echo "eco-final: runs in the ECO build only (make eco)"; exit 1; }
	@$(call run_stage,$(ECO_FINAL_INPUTS),$(sort $(ECO_FINAL_SETTINGS)),$(FINAL_DIR))

run-eco-final:
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR) $(RESULTS)
	rm -f $(RESULTS)/6_*
	cp $(ECO_DIR)/6_1_fill.odb $(ECO_DIR)/6_1_fill.sdc $(RESULTS)/
	cp $(ECO_DIR)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN_NAME).def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN_NAME).sdc
	cp $(RESULTS)/6_final.odb $(ORFS_DIR)/logs/6_report.log $(FINAL_DIR)/
	cp $(ECO_DIR)/eco.txt $(ECO_DIR)/scan_chains.txt $(FINAL_DIR)/
	$(call stage_report,6_final.odb,$(FINAL_DIR),extraction)
	$(call read_path_report,$(FINAL_DIR),$(FINAL_DIR))
	python3 scripts/check_floorplan.py --config flow/config.mk $(FINAL_DIR)/$(DESIGN_NAME).def \
	  | tee $(FINAL_DIR)/check_floorplan.txt
	python3 scripts/power_sources.py $(FINAL_DIR)/$(DESIGN_NAME).def --layer M9 --pitch 50 \
	  -o $(FINAL_DIR)/power_sources.toml
	cat $(FINAL_DIR)/timing.txt $(FINAL_DIR)/read_path.txt

# The rebuilt copied logic against the copied logic, over random values.
# check-eco-rebuild-bad passes only if the comparison rejects the rebuilt
# module altered by the case (one inverter made a buffer).
ECO_CONE_DIR        = $(ECO_BUILD)/eco/cone
ECO_REBUILD_CASE   ?= tests/cases/rebuild_bad.sed

.PHONY: check-eco-rebuild check-eco-rebuild-bad
check-eco-rebuild:
	@test -f $(ECO_CONE_DIR)/cone_mapped.v || { echo "check-eco-rebuild: no $(ECO_CONE_DIR)/cone_mapped.v"; exit 1; }
	python3 scripts/eco_patch.py --check-rebuilt $(ECO_CONE_DIR)/cone.v $(ECO_CONE_DIR)/cone_mapped.v \
	  --liberty $(ECO_LIB_FILES)

check-eco-rebuild-bad:
	@test -f $(ECO_CONE_DIR)/cone_mapped.v || { echo "check-eco-rebuild-bad: no $(ECO_CONE_DIR)/cone_mapped.v"; exit 1; }
	mkdir -p $(ECO_CHECK_DIR)
	sed -f $(ECO_REBUILD_CASE) $(ECO_CONE_DIR)/cone_mapped.v > $(ECO_CHECK_DIR)/cone_mapped_bad.v
	@! cmp -s $(ECO_CONE_DIR)/cone_mapped.v $(ECO_CHECK_DIR)/cone_mapped_bad.v \
	  || { echo "check-eco-rebuild-bad: $(ECO_REBUILD_CASE) changed nothing"; exit 1; }
	if python3 scripts/eco_patch.py --check-rebuilt $(ECO_CONE_DIR)/cone.v $(ECO_CHECK_DIR)/cone_mapped_bad.v \
	    --liberty $(ECO_LIB_FILES); then echo "check-eco-rebuild-bad: the altered module passed"; exit 1; fi
	@echo "check-eco-rebuild-bad: rejected as expected"

# Setup slack at SS of each output of the rebuilt logic in the ECO build's
# final database, for a later ECO run's ECO_REBUILD_SLACK.
ECO_SLACK_FILE = $(ECO_BUILD)/eco/rebuild_slack.tsv

.PHONY: eco-rebuild-slack
eco-rebuild-slack:
	@test -f $(ECO_CONE_DIR)/ports.tsv -a -f $(ECO_BUILD)/final/6_final.odb \
	  || { echo "eco-rebuild-slack: no rebuilt logic or final database in $(ECO_BUILD)"; exit 1; }
	awk -F'\t' '$$2 == "output" { print $$3 }' $(ECO_CONE_DIR)/ports.tsv > $(ECO_BUILD)/eco/rebuild_nets.txt
	ECO_SLACK_DB=$(ECO_BUILD)/final/6_final.odb ECO_SLACK_SPEF=$(ECO_BUILD)/final/$(DESIGN_NAME).spef \
	  ECO_SLACK_NETS=$(ECO_BUILD)/eco/rebuild_nets.txt ECO_SLACK_OUT=$(ECO_SLACK_FILE) \
	  $(ORFS) LOG_DIR=$(ECO_BUILD)/eco RUN_LOG_NAME_STEM=eco_output_slack \
	  run RUN_SCRIPT=$(abspath flow/scripts/eco_output_slack.tcl) > $(ECO_BUILD)/eco/output_slack.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco/output_slack.log; exit 1; }
	@grep 'eco_output_slack:' $(ECO_BUILD)/eco/output_slack.log
	@awk -F'\t' '$$2 < 0 { n++ } END { print "eco-rebuild-slack: " n + 0 " outputs missed" }' $(ECO_SLACK_FILE)

# Pins, macros and grid of the ECO's DEF against the base's. check-eco-def-bad
# passes only if the comparison rejects a copy of the base DEF altered by
# the case, and names every fault that the case expects.
ECO_BASE_DEF  = $(ECO_BASE)/final/$(DESIGN_NAME).def
ECO_DEF       = $(ECO_BUILD)/final/$(DESIGN_NAME).def
ECO_DEF_CASE  = tests/cases/def_bad.sed
ECO_CHECK_DIR = $(ECO_BUILD)/check

check-eco-def:
	@test -f $(ECO_BASE_DEF) -a -f $(ECO_DEF) \
	  || { echo "check-eco-def: no $(ECO_BASE_DEF) or $(ECO_DEF)"; exit 1; }
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/compare_def.py $(ECO_BASE_DEF) $(ECO_DEF) --macro $(MACRO_NAME) \
	  > $(ECO_CHECK_DIR)/compare_def.txt; status=$$?; cat $(ECO_CHECK_DIR)/compare_def.txt; exit $$status

check-eco-def-bad:
	@test -f $(ECO_BASE_DEF) || { echo "check-eco-def-bad: no $(ECO_BASE_DEF)"; exit 1; }
	mkdir -p $(ECO_CHECK_DIR)
	sed -f $(ECO_DEF_CASE) $(ECO_BASE_DEF) > $(ECO_CHECK_DIR)/def_bad.def
	@! cmp -s $(ECO_BASE_DEF) $(ECO_CHECK_DIR)/def_bad.def \
	  || { echo "check-eco-def-bad: $(ECO_DEF_CASE) changed nothing"; exit 1; }
	if python3 scripts/compare_def.py $(ECO_BASE_DEF) $(ECO_CHECK_DIR)/def_bad.def \
	    --macro $(MACRO_NAME) > $(ECO_CHECK_DIR)/compare_def_bad.txt; then \
	  cat $(ECO_CHECK_DIR)/compare_def_bad.txt; echo "check-eco-def-bad: the altered DEF passed"; exit 1; fi
	cat $(ECO_CHECK_DIR)/compare_def_bad.txt
	grep -o 'expect: .*' $(ECO_DEF_CASE) | cut -d' ' -f2- | while read -r fault; do \
	  grep -qF -- "$$fault" $(ECO_CHECK_DIR)/compare_def_bad.txt \
	    || { echo "check-eco-def-bad: missing fault '$$fault'"; exit 1; }; done
	@echo "check-eco-def-bad: rejected as expected"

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

# Spacing at short edges on M1 to M3 over the whole die, which the kit's deck
# misses (scripts/check_line_ends.py says which rules). It reads the GDS of
# BUILD_DIR's final stage, so the ECO build is checked with BUILD_DIR set.
# check-line-ends-bad shows the check failing on planted spaces.
LINE_ENDS_CASE = tests/cases/line_ends_bad.py

check-line-ends:
	@test -f $(FINAL_DIR)/$(DESIGN_NAME).gds || { echo "check-line-ends: no $(FINAL_DIR)/$(DESIGN_NAME).gds"; exit 1; }
	python3 scripts/check_line_ends.py $(FINAL_DIR)/$(DESIGN_NAME).gds --top $(DESIGN_NAME) \
	  --report $(FINAL_DIR)/line_ends.txt

check-line-ends-bad:
	mkdir -p $(BUILD)/line_ends_bad
	python3 $(LINE_ENDS_CASE) $(BUILD)/line_ends_bad/bad.gds
	if python3 scripts/check_line_ends.py $(BUILD)/line_ends_bad/bad.gds --top bad \
	    > $(BUILD)/line_ends_bad/check.txt; then \
	  echo "check-line-ends-bad: the planted spaces passed"; exit 1; fi
	cat $(BUILD)/line_ends_bad/check.txt
	grep -o 'expect: .*' $(LINE_ENDS_CASE) | cut -d' ' -f2- | while read -r fault; do \
	  grep -qF -- "$$fault" $(BUILD)/line_ends_bad/check.txt \
	    || { echo "check-line-ends-bad: missing '$$fault'"; exit 1; }; done
	@echo "check-line-ends-bad: rejected as expected"

# The age compare of the late change lands on the slot clock-gate enables in
# the bank-bus cycle, so on the closed design those and the bank read keep
# the slack at SS that the specification derives for the compare (section
# 7.1). On the ECO database the compare is in the layout, so the bank read,
# the gate enables and the compare's own paths are held to zero slack at SS,
# as every path is at sign-off. The ECO build is recognized by its folder.
# check-read-path-bad and check-read-path-eco-bad show the check failing on
# planted reports.
READ_PATH_HEADROOM     ?= 90
READ_PATH_HEADROOM_ECO ?= 0
READ_PATH_DIR          ?= $(FINAL_DIR)
READ_PATH_ECO           = $(and $(realpath $(BUILD)),$(filter $(realpath $(BUILD)),$(realpath $(ECO_BUILD))))
READ_PATH_CHECK         = $(if $(READ_PATH_ECO),--eco --headroom $(READ_PATH_HEADROOM_ECO), \
                            --headroom $(READ_PATH_HEADROOM))

check-read-path:
	@test -f $(FINAL_DIR)/6_final.odb -a -f $(FINAL_DIR)/$(DESIGN_NAME).spef \
	  || { echo "check-read-path: no routed database in $(FINAL_DIR)"; exit 1; }
	mkdir -p $(READ_PATH_DIR)
	$(call read_path_report,$(FINAL_DIR),$(abspath $(READ_PATH_DIR)))
	python3 scripts/check_read_path.py --report $(READ_PATH_DIR)/read_path.txt $(READ_PATH_CHECK)

check-read-path-bad:
	mkdir -p $(READ_PATH_DIR)
	if python3 scripts/check_read_path.py --report tests/cases/read_path_bad/read_path.txt \
	    --headroom $(READ_PATH_HEADROOM) > $(READ_PATH_DIR)/read_path_bad.txt; then \
	  cat $(READ_PATH_DIR)/read_path_bad.txt; \
	  echo "check-read-path-bad: the planted report passed"; exit 1; fi
	cat $(READ_PATH_DIR)/read_path_bad.txt
	grep -q '^FAIL read: slack' $(READ_PATH_DIR)/read_path_bad.txt \
	  && grep -q '^FAIL gate: no timed path' $(READ_PATH_DIR)/read_path_bad.txt \
	  && ! grep -q '^FAIL capture' $(READ_PATH_DIR)/read_path_bad.txt \
	  || { echo "check-read-path-bad: the faults named are not the planted ones"; exit 1; }
	@echo "check-read-path-bad: rejected as expected"

# The planted ECO report has a bank read below zero and no compare, and its
# capture miss and gate enables under 90 ps must not be named.
check-read-path-eco-bad:
	mkdir -p $(READ_PATH_DIR)
	if python3 scripts/check_read_path.py --report tests/cases/read_path_eco_bad/read_path.txt \
	    --eco --headroom $(READ_PATH_HEADROOM_ECO) > $(READ_PATH_DIR)/read_path_eco_bad.txt; then \
	  cat $(READ_PATH_DIR)/read_path_eco_bad.txt; \
	  echo "check-read-path-eco-bad: the planted report passed"; exit 1; fi
	cat $(READ_PATH_DIR)/read_path_eco_bad.txt
	grep -q '^FAIL read: slack' $(READ_PATH_DIR)/read_path_eco_bad.txt \
	  && grep -q '^FAIL compare: no timed path' $(READ_PATH_DIR)/read_path_eco_bad.txt \
	  && ! grep -q '^FAIL capture' $(READ_PATH_DIR)/read_path_eco_bad.txt \
	  && ! grep -q '^FAIL gate' $(READ_PATH_DIR)/read_path_eco_bad.txt \
	  || { echo "check-read-path-eco-bad: the faults named are not the planted ones"; exit 1; }
	@echo "check-read-path-eco-bad: rejected as expected"

# Best worst setup slack that clock delays alone could give the routed
# design, with hold kept (scripts/skew_bound.py). A bound for planning
# useful skew, not a check.
SKEW_GRAPH_DIR ?= $(FINAL_DIR)/skew

skew-bound:
	@test -f $(FINAL_DIR)/6_final.odb -a -f $(FINAL_DIR)/$(DESIGN_NAME).spef \
	  || { echo "skew-bound: no routed database in $(FINAL_DIR)"; exit 1; }
	mkdir -p $(SKEW_GRAPH_DIR)
	SKEW_GRAPH_DB=$(FINAL_DIR)/6_final.odb SKEW_GRAPH_SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef \
	  SKEW_GRAPH_DIR=$(abspath $(SKEW_GRAPH_DIR)) SKEW_GRAPH_SETUP=80 SKEW_GRAPH_HOLD=60 \
	  $(ORFS) LOG_DIR=$(abspath $(SKEW_GRAPH_DIR)) RUN_LOG_NAME_STEM=skew_graph \
	  run RUN_SCRIPT=$(abspath flow/scripts/report_skew_graph.tcl) \
	  > $(SKEW_GRAPH_DIR)/skew_graph.log 2>&1 || { tail -30 $(SKEW_GRAPH_DIR)/skew_graph.log; exit 1; }
	python3 scripts/skew_bound.py --setup $(SKEW_GRAPH_DIR)/setup.tsv --hold $(SKEW_GRAPH_DIR)/hold.tsv \
	  | tee $(SKEW_GRAPH_DIR)/bound.txt
	python3 scripts/skew_bound.py --setup $(SKEW_GRAPH_DIR)/setup.tsv --hold $(SKEW_GRAPH_DIR)/hold.tsv \
	  --free-macros | tee -a $(SKEW_GRAPH_DIR)/bound.txt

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

# Placement of the ECO database with the cells that the change added marked
ECO_PICTURE ?= doc/images/eco.png

picture-eco:
	@test -f $(ECO_BUILD)/final/$(DESIGN_NAME).def || { echo "picture-eco: no ECO database"; exit 1; }
	python3 scripts/eco_picture.py $(ECO_BUILD)/final/$(DESIGN_NAME).def $(ECO_BUILD)/final/eco.ppm \
	  --prefix $(ECO_CELL_PREFIX) $(ECO_HAND_PREFIX)
	magick $(ECO_BUILD)/final/eco.ppm -colors 32 $(ECO_PICTURE)

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# Both designs rebuilt from this checkout, the project's own checks of each
# and the hand-off views of the ECO, then the two whole sign-off runs side by
# side, since each spends most of its time in one single-threaded search.
# Every step runs, and the target fails if any of them failed. The ECO's run
# takes SIGNOFF_ECO_ARGS, so that it can be given --record alone to write its
# figures to runs/signoff.csv, since the command refuses --record together
# with --release.
SIGNOFF_ARGS     ?= --release
SIGNOFF_ECO_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_CORES    ?= 6
SIGNOFF_LOGS      = $(abspath build/signoff-logs)
ECO_CHECKS        = BUILD_DIR=$(ECO_BUILD_DIR) CHECK_DIR=$(ECO_BUILD)/checks \
                    SCAN_CHAIN_FILE=$(ECO_BUILD)/final/scan_chains.txt

signoff: final
	status=0; \
	for check in check-floorplan check-route check-read-path check-line-ends slvt xcheck equiv-routed; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory equiv CHECK_STAGE=place || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	for check in check-eco-def equiv-eco; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) check-read-path || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) scan-shift CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) check-line-ends || status=1; \
	$(MAKE) --no-print-directory handoff-check HANDOFF_SOURCE=$(ECO_BUILD)/final \
	  HANDOFF_DIR=$(ECO_BUILD)/handoff || status=1; \
	mkdir -p $(SIGNOFF_LOGS); \
	echo "signoff: whole runs of both designs, logs in $(SIGNOFF_LOGS)"; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_LOGS)/$(DESIGN_NAME).log 2>&1 & base=$$!; \
	signoff run signoff/$(DESIGN_NAME)-eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ECO_ARGS) \
	  > $(SIGNOFF_LOGS)/$(DESIGN_NAME)-eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/$(DESIGN_NAME).log $(SIGNOFF_LOGS)/$(DESIGN_NAME)-eco.log; \
	exit $$status

clean:
	rm -rf $(BUILD)
