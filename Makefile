# ==============================================================================
# Makefile : build of the malmesbury_oc block
# ==============================================================================

DESIGN_NAME := malmesbury_oc
BUILD_DIR   ?= build/$(DESIGN_NAME)
FILE_LIST   ?= rtl/files.f
SDC_FILE    ?= constraints/func.sdc
THREADS     ?= 8
PICTURE     ?= doc/images/placed.png

include tools/tools.mk
include tools/sim.mk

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

SDC_PATH    := $(abspath $(SDC_FILE))

.PHONY: all synth floorplan place picture check check-floorplan check-floorplan-bad slvt clean ci tools-check
all: place

# ------------------------------------------------------------------------------
# Stage cache
# ------------------------------------------------------------------------------
# A stage runs again only when the sha256 of its input files and settings
# differs from its stamp. Each stage hashes the stamp of the stage before
# it, so a change reruns that stage and all after it, never those before.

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
    rm -f $(STAMPS)/$@ && $(MAKE) --no-print-directory run-$@ && echo "$$hash" > $(STAMPS)/$@; \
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
  TAPCELL_TCL PDN_TCL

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
# Checks and pictures
# ------------------------------------------------------------------------------
PLACED_DEF = $(PLACE_DIR)/$(DESIGN_NAME).def

check: check-floorplan slvt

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

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
