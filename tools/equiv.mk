# ==============================================================================
# equiv.mk : equivalence of the RTL and the layout netlists, by eqcheck
# ==============================================================================

.PHONY: equiv equiv-reference equiv-synth equiv-layout equiv-bad equiv-routed equiv-routed-bad

EQUIV_EXE       = eqcheck
EQUIV_DIR       = $(CHECK_ROOT)/equiv
EQUIV_WALL_S   ?= 3600
EQUIV_LIB_FILES = $(strip $(SLOW_CELLS)) $(LIB_DIR)/$(MACRO_NAME).lib
EQUIV_BAD_CASE  = tests/cases/equiv_bad.sed
EQUIV_ROUTED_WALL_S  ?= 600
EQUIV_ROUTED_BAD_CASE = tests/cases/equiv_routed_bad.sed
EQUIV_COMMA    := ,

equiv: equiv-synth equiv-layout

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------
# The RTL ties scan_out low and the chains exist only in the layout, so
# scan_out is left out of both designs.
equiv-reference:
	rm -rf $(EQUIV_DIR)/reference && mkdir -p $(EQUIV_DIR)/reference
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIB_FILES)) \
	  --remove-port scan_out --threads $(CHECK_THREADS) \
	  -o $(EQUIV_DIR)/reference/ref.v --findings $(EQUIV_DIR)/reference/findings.txt \
	  $(RTL_FILES) > $(EQUIV_DIR)/reference/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference/ref.log; exit 1; }

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Both clocks are listed, and with two clocks the job needs control_rule: off.
# Glitches on clocks and resets and the clock crossings then go unchecked
# here. The sign-off crossings check covers them.
EQUIV_JOB = \
  'input_paths:' \
  '  - ["in/ref.v", "in/ref.v.boxes"]' \
  '  - ["in/netlist.v", "in/ref.v.boxes"]' \
  'verilog_design1_top: "$(DESIGN_NAME)"' \
  'verilog_design2_top: "$(DESIGN_NAME)"' \
  'liberty_files: [$(subst " ","$(EQUIV_COMMA) ",$(patsubst %,"%",$(EQUIV_LIB_FILES)))]' \
  'mode: replace' \
  'golden_x: free' \
  'coarse_cells: true' \
  'clock: ["clk", "ring_clk"]' \
  'control_rule: off' \
  'constants: {scan_en: 0}' \
  'hints: ["in/stages"]' \
  'threads: $(CHECK_THREADS)' \
  'budget_wall_s: $(EQUIV_WALL_S)' \
  'report_json: "report.json"' \
  'log_file: "eqcheck.log"'

# $(1) run folder name, $(2) netlist. The checker runs in the run folder and
# refuses inputs that lie in it, so they go one folder below.
define equiv_prepare
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(EQUIV_DIR)/reference/ref.v $(EQUIV_DIR)/reference/ref.v.boxes $(EQUIV_DIR)/$(1)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	python3 scripts/drop_port.py $(2) $(EQUIV_DIR)/$(1)/in/netlist.v --top $(DESIGN_NAME) --port scan_out
	printf '%s\n' $(EQUIV_JOB) > $(EQUIV_DIR)/$(1)/job.yaml
endef

# Only exit 0 passes. Exit 2 (no answer within the budget) fails too.
define equiv_run
	cd $(EQUIV_DIR)/$(1) && start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; \
	echo "$$(( $$(date +%s) - start )) s" > runtime.txt
	grep -h 'Verdict\|diagnosis' $(EQUIV_DIR)/$(1)/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
	@echo "equivalence $(1): exit $$(cat $(EQUIV_DIR)/$(1)/exit_code), $$(cat $(EQUIV_DIR)/$(1)/runtime.txt)"
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
equiv-synth: equiv-reference
	@test -f $(NETLIST) || { echo "equiv-synth: no synthesized netlist $(NETLIST)"; exit 1; }
	$(call equiv_prepare,synth,$(NETLIST))
	$(call equiv_run,synth)
	@test "$$(cat $(EQUIV_DIR)/synth/exit_code)" = 0

equiv-layout: equiv-reference layout-netlist
	$(call equiv_prepare,$(CHECK_STAGE),$(LAYOUT_NETLIST))
	$(call equiv_run,$(CHECK_STAGE))
	@test "$$(cat $(EQUIV_DIR)/$(CHECK_STAGE)/exit_code)" = 0

# Passes only if the checker proves the altered netlist different (exit 1).
equiv-bad: equiv-reference
	$(call equiv_prepare,bad,$(NETLIST))
	cp $(EQUIV_DIR)/bad/in/netlist.v $(EQUIV_DIR)/bad-unchanged.v
	sed -i -f $(EQUIV_BAD_CASE) $(EQUIV_DIR)/bad/in/netlist.v
	@! cmp -s $(EQUIV_DIR)/bad-unchanged.v $(EQUIV_DIR)/bad/in/netlist.v \
	  || { echo "equiv-bad: $(EQUIV_BAD_CASE) changed nothing"; exit 1; }
	$(call equiv_run,bad)
	@test "$$(cat $(EQUIV_DIR)/bad/exit_code)" = 1 || { echo "equiv-bad: not rejected"; exit 1; }
	@echo "equiv-bad: rejected as expected"

# ------------------------------------------------------------------------------
# Routed netlist against the placed one
# ------------------------------------------------------------------------------
# The two netlists differ by the clock trees, the clock gate copies made
# before them and the repair and hold buffers, so every register keeps its
# name. Registers are paired one to one, and each clock gate with its copies
# stands for the enable of its flip-flops. scan_en is left free, so the
# shift mode and the chains are compared too.
EQUIV_ROUTED_JOB = \
  'input_paths: ["in/place.v", "in/final.v"]' \
  'verilog_design1_top: "$(DESIGN_NAME)"' \
  'verilog_design2_top: "$(DESIGN_NAME)"' \
  'liberty_files: [$(subst " ","$(EQUIV_COMMA) ",$(patsubst %,"%",$(EQUIV_LIB_FILES)))]' \
  'registers: paired' \
  'clock_gates: as_enables' \
  'cloned_gates: allow' \
  'clock: ["clk", "ring_clk"]' \
  'control_rule: off' \
  'threads: $(CHECK_THREADS)' \
  'budget_wall_s: $(EQUIV_ROUTED_WALL_S)' \
  'report_json: "report.json"' \
  'log_file: "eqcheck.log"'

# $(1) run folder name
define equiv_routed_prepare
	$(MAKE) --no-print-directory layout-netlist CHECK_STAGE=place
	$(MAKE) --no-print-directory layout-netlist CHECK_STAGE=final
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(CHECK_ROOT)/netlists/place.v $(CHECK_ROOT)/netlists/final.v $(EQUIV_DIR)/$(1)/in/
	printf '%s\n' $(EQUIV_ROUTED_JOB) > $(EQUIV_DIR)/$(1)/job.yaml
endef

equiv-routed:
	$(call equiv_routed_prepare,routed)
	$(call equiv_run,routed)
	@test "$$(cat $(EQUIV_DIR)/routed/exit_code)" = 0

# Passes only if the checker proves the altered routed netlist different
# (exit 1).
equiv-routed-bad:
	$(call equiv_routed_prepare,routed_bad)
	sed -i -f $(EQUIV_ROUTED_BAD_CASE) $(EQUIV_DIR)/routed_bad/in/final.v
	@! cmp -s $(CHECK_ROOT)/netlists/final.v $(EQUIV_DIR)/routed_bad/in/final.v \
	  || { echo "equiv-routed-bad: $(EQUIV_ROUTED_BAD_CASE) changed nothing"; exit 1; }
	$(call equiv_run,routed_bad)
	@test "$$(cat $(EQUIV_DIR)/routed_bad/exit_code)" = 1 || { echo "equiv-routed-bad: not rejected"; exit 1; }
	@echo "equiv-routed-bad: rejected as expected"

# ------------------------------------------------------------------------------
# ECO netlist against the patched RTL
# ------------------------------------------------------------------------------
# The ECO build's synthesized netlist is proved against its patched copy of
# the RTL, and its routed netlist against that synthesized netlist, with
# registers paired by name and each clock gate with its copies standing for
# the enable of its flip-flops. The synthesized netlist has no scan, so
# scan_en is held at 0 and scan_out is left out of both. The checks work
# below the ECO build folder.
.PHONY: equiv-eco equiv-eco-layout

EQUIV_ECO_JOB = \
  'input_paths: ["in/synth.v", "in/final.v"]' \
  'verilog_design1_top: "$(DESIGN_NAME)"' \
  'verilog_design2_top: "$(DESIGN_NAME)"' \
  'liberty_files: [$(subst " ","$(EQUIV_COMMA) ",$(patsubst %,"%",$(EQUIV_LIB_FILES)))]' \
  'registers: paired' \
  'clock_gates: as_enables' \
  'cloned_gates: allow' \
  'clock: ["clk", "ring_clk"]' \
  'control_rule: off' \
  'constants: {scan_en: 0}' \
  'threads: $(CHECK_THREADS)' \
  'budget_wall_s: $(EQUIV_ROUTED_WALL_S)' \
  'report_json: "report.json"' \
  'log_file: "eqcheck.log"'

equiv-eco:
	@test -f $(ECO_BUILD)/final/6_final.odb || { echo "equiv-eco: no ECO database in $(ECO_BUILD)/final"; exit 1; }
	$(ECO_MAKE) equiv-synth equiv-eco-layout CHECK_DIR=$(ECO_BUILD)/checks

equiv-eco-layout:
	$(MAKE) --no-print-directory layout-netlist CHECK_STAGE=final
	rm -rf $(EQUIV_DIR)/eco && mkdir -p $(EQUIV_DIR)/eco/in
	python3 scripts/drop_port.py $(NETLIST) $(EQUIV_DIR)/eco/in/synth.v --top $(DESIGN_NAME) --port scan_out
	python3 scripts/drop_port.py $(CHECK_ROOT)/netlists/final.v $(EQUIV_DIR)/eco/in/final.v \
	  --top $(DESIGN_NAME) --port scan_out
	printf '%s\n' $(EQUIV_ECO_JOB) > $(EQUIV_DIR)/eco/job.yaml
	$(call equiv_run,eco)
	@test "$$(cat $(EQUIV_DIR)/eco/exit_code)" = 0
