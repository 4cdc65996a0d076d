# ==============================================================================
# check.mk : layout netlists and netlist simulations with Poppy
# ==============================================================================

.PHONY: layout-netlist scan-shift scan-shift-bad xcheck xcheck-bad

CHECK_DIR      ?= build/checks
CHECK_THREADS  ?= 4
CHECK_STAGE    ?= place

# The equivalence checker refuses paths through symbolic links, so every
# check works below the resolved folder.
CHECK_ROOT      = $(shell mkdir -p $(CHECK_DIR) && realpath $(CHECK_DIR))

# ------------------------------------------------------------------------------
# Netlist of a layout stage
# ------------------------------------------------------------------------------
LAYOUT_DB_place  = $(PLACE_DIR)/3_place.odb
LAYOUT_DB_final  = $(FINAL_DIR)/6_final.odb
LAYOUT_DB        = $(LAYOUT_DB_$(CHECK_STAGE))
LAYOUT_NETLIST   = $(CHECK_ROOT)/netlists/$(CHECK_STAGE).v
CHECK_PNR        = $(PNR_EXE) -threads $(CHECK_THREADS) -no_splash -exit

layout-netlist:
	@test -f "$(LAYOUT_DB)" || { echo "layout-netlist: no database for stage '$(CHECK_STAGE)'"; exit 1; }
	mkdir -p $(CHECK_ROOT)/netlists
	NETLIST_DB=$(LAYOUT_DB) NETLIST_FILE=$(LAYOUT_NETLIST) \
	  $(CHECK_PNR) scripts/write_netlist.tcl > $(CHECK_ROOT)/netlists/$(CHECK_STAGE).log 2>&1 \
	  || { tail -20 $(CHECK_ROOT)/netlists/$(CHECK_STAGE).log; exit 1; }

# ------------------------------------------------------------------------------
# Cell models and the simulator
# ------------------------------------------------------------------------------
# The kit models only the RVT cells. The LVT and SLVT cells of a netlist get
# models written from their Liberty functions, and the pinless physical cells
# get empty ones from tests/models. The kit's dff.v is left out because it
# redefines the RVT flops.
KIT_MODELS    = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
                $(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_MODELS  = tests/models/physical_cells.v

# $(1) netlist, $(2) model file to write
cell_models = python3 scripts/cell_models.py --netlist $(1) \
  --models $(KIT_MODELS) $(SIM_VIEW_FILES) $(CHECK_MODELS) --liberty $(SLOW_CELLS) --output $(2)

# Library files (-v) give way to the views of the clock gate and the macro.
CHECK_SIM_RUN = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  $(SIM_VIEW_FILES) $(addprefix -v ,$(CHECK_MODELS) $(KIT_MODELS))

# $(1) testbench top, $(2) netlist, $(3) run folder, $(4) pass line. The run
# passes on exit 0 with the pass line in its log.
define check_sim
	$(call cell_models,$(2),$(3)/models.v)
	start=$$(date +%s); \
	$(CHECK_SIM_RUN) -I $(3) tb/$(1).sv $(2) $(3)/models.v --top $(1) > $(3)/sim.log 2>&1; \
	echo $$? > $(3)/exit_code; \
	echo "$$(( $$(date +%s) - start )) s" > $(3)/runtime.txt
	grep -v '^- ' $(3)/sim.log | grep -E '^(ERROR|chain|control|$(4)|SCAN FAIL|XCHECK FAIL)' | head -40
	@echo "simulation: exit $$(cat $(3)/exit_code), $$(cat $(3)/runtime.txt)"
endef

check_passed = test "$$(cat $(1)/exit_code)" = 0 && grep -q '^$(2)' $(1)/sim.log

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
SCAN_CHAIN_FILE ?= $(PLACE_DIR)/scan_chains.txt
SCAN_DIR         = $(CHECK_ROOT)/scan_shift/$(CHECK_STAGE)
SCAN_BAD_CASE    = tests/cases/scan_bad.txt
SCAN_BAD_CHAIN   = $(shell sed -n 's/^chain //p' $(SCAN_BAD_CASE))
SCAN_BAD_DIR     = $(CHECK_ROOT)/scan_shift/bad

scan-shift: layout-netlist
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 scripts/scan_lengths.py $(SCAN_CHAIN_FILE) $(LAYOUT_NETLIST) $(SCAN_DIR)/scan_lengths.svh
	$(call check_sim,scan_shift_tb,$(LAYOUT_NETLIST),$(SCAN_DIR),SCAN PASS)
	@$(call check_passed,$(SCAN_DIR),SCAN PASS) || { echo "scan-shift: FAIL ($(SCAN_DIR)/sim.log)"; exit 1; }
	@echo "scan-shift: pass"

# Passes only if the check rejects the netlist and names the broken chain alone.
scan-shift-bad: layout-netlist
	rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	python3 scripts/break_chain.py --chains $(SCAN_CHAIN_FILE) --chain $(SCAN_BAD_CHAIN) \
	  --position $(shell sed -n 's/^position //p' $(SCAN_BAD_CASE)) \
	  $(LAYOUT_NETLIST) $(SCAN_BAD_DIR)/netlist.v
	python3 scripts/scan_lengths.py $(SCAN_CHAIN_FILE) $(SCAN_BAD_DIR)/netlist.v $(SCAN_BAD_DIR)/scan_lengths.svh
	$(call check_sim,scan_shift_tb,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_BAD_DIR),SCAN PASS)
	@if $(call check_passed,$(SCAN_BAD_DIR),SCAN PASS); then \
	  echo "scan-shift-bad: the broken netlist passed"; exit 1; fi
	@test "$$(grep -c '^ERROR.*: chain [0-9]* (' $(SCAN_BAD_DIR)/sim.log)" = 1 \
	  && grep -q '^ERROR.*: chain $(SCAN_BAD_CHAIN) (' $(SCAN_BAD_DIR)/sim.log \
	  || { echo "scan-shift-bad: chain $(SCAN_BAD_CHAIN) is not the one chain named"; exit 1; }
	@echo "scan-shift-bad: rejected as expected, chain $(SCAN_BAD_CHAIN) named"

# ------------------------------------------------------------------------------
# Control outputs from an unknown start
# ------------------------------------------------------------------------------
XCHECK_DIR       = $(CHECK_ROOT)/xcheck/synth
XCHECK_BAD_CASE  = tests/cases/xcheck_bad.sed
XCHECK_BAD_DIR   = $(CHECK_ROOT)/xcheck/bad
XCHECK_BAD_RTL   = $(shell sed -n 's/^# source: //p' $(XCHECK_BAD_CASE))
XCHECK_BAD_PORT  = $(shell sed -n 's/^# expect: //p' $(XCHECK_BAD_CASE))

XCHECK_BAD_SYNTH_ENV = DESIGN_NAME=$(DESIGN_NAME) SYNTH_FILE_LIST=$(XCHECK_BAD_DIR)/files.f \
  SYNTH_SDC=$(SDC_PATH) SYNTH_NETLIST=$(XCHECK_BAD_DIR)/$(DESIGN_NAME).v \
  SYNTH_STAGES=$(XCHECK_BAD_DIR)/stages SYNTH_THREADS=$(CHECK_THREADS) \
  SYNTH_LIB_FILES='$(strip $(SLOW_CELLS)) $(LIB_DIR)/$(MACRO_NAME).lib' \
  SYNTH_DONT_USE='$(DONT_USE_LIST)'

xcheck:
	@test -f $(NETLIST) || { echo "xcheck: no synthesized netlist $(NETLIST)"; exit 1; }
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	cp $(NETLIST) $(XCHECK_DIR)/netlist.v
	$(call check_sim,xcheck_tb,$(XCHECK_DIR)/netlist.v,$(XCHECK_DIR),XCHECK PASS)
	@$(call check_passed,$(XCHECK_DIR),XCHECK PASS) || { echo "xcheck: FAIL ($(XCHECK_DIR)/sim.log)"; exit 1; }
	@echo "xcheck: pass"

# The RTL with one reset taken out is synthesized as the block is, then run.
# Passes only if the check rejects that netlist and names the output.
xcheck-bad:
	rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	sed -f $(XCHECK_BAD_CASE) $(XCHECK_BAD_RTL) > $(XCHECK_BAD_DIR)/$(notdir $(XCHECK_BAD_RTL))
	@! cmp -s $(XCHECK_BAD_RTL) $(XCHECK_BAD_DIR)/$(notdir $(XCHECK_BAD_RTL)) \
	  || { echo "xcheck-bad: $(XCHECK_BAD_CASE) changed nothing"; exit 1; }
	sed -e 's,^$(XCHECK_BAD_RTL)$$,$(XCHECK_BAD_DIR)/$(notdir $(XCHECK_BAD_RTL)),' \
	  -e 's,^rtl/,$(CURDIR)/rtl/,' $(FILE_LIST) > $(XCHECK_BAD_DIR)/files.f
	TMPDIR=/tmp $(XCHECK_BAD_SYNTH_ENV) $(SYNTH_CMD) > $(XCHECK_BAD_DIR)/synth.log 2>&1 \
	  || { tail -20 $(XCHECK_BAD_DIR)/synth.log; exit 1; }
	$(call check_sim,xcheck_tb,$(XCHECK_BAD_DIR)/$(DESIGN_NAME).v,$(XCHECK_BAD_DIR),XCHECK PASS)
	@if $(call check_passed,$(XCHECK_BAD_DIR),XCHECK PASS); then \
	  echo "xcheck-bad: the netlist without the reset passed"; exit 1; fi
	@grep -q '^ERROR.*: $(XCHECK_BAD_PORT) is ' $(XCHECK_BAD_DIR)/sim.log \
	  || { echo "xcheck-bad: $(XCHECK_BAD_PORT) is not named"; exit 1; }
	@echo "xcheck-bad: rejected as expected, $(XCHECK_BAD_PORT) named"
