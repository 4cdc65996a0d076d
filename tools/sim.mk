# ===========================================================================
# sim.mk: testbench runs with the Poppy simulator
# ===========================================================================

# Include from the project's root Makefile, or run as make -f tools/sim.mk.
# Each line of tests/bench_runs.txt is one run; it passes when its last
# line is BENCH PASS.

SIM_POPPY       ?= poppy
SIM_VERILATOR   ?= verilator
SIM_BUILD       ?= build/bench
SIM_SEED        ?= 1
SIM_PERIOD_NS   ?= 0.6779
SIM_RUNS        ?= tests/bench_runs.txt
SIM_RTL_LIST    ?= rtl/files.f
SIM_THREADS     ?= 4
SIM_START_SEEDS ?= 1 2 3

# Bench sources, and simulation views of the clock gate cell and the macro
SIM_BENCH_FILES := tb/oc_bench_pkg.sv tb/oc_fp_pipe.sv tb/oc_sfu_model.sv \
                   tb/oc_issue_model.sv tb/oc_ring_master.sv tb/oc_ref_model.sv \
                   tb/malmesbury_oc_tb.sv
SIM_VIEW_FILES  := tb/icg_model.sv tb/fakeram_256x64.sv
SIM_SOURCES      = $(shell cat $(SIM_RTL_LIST)) $(SIM_VIEW_FILES) $(SIM_BENCH_FILES)

SIM_POPPY_RUN    = $(SIM_POPPY) sim --threads 1 --build-threads $(SIM_THREADS) $(SIM_SOURCES) \
                   --top malmesbury_oc_tb --seed $(SIM_SEED)
SIM_VERILATED    = $(SIM_BUILD)/verilator/malmesbury_oc_tb

# Every run of the list with the command $(1); logs go to $(2). Lines that
# begin with "- " are the simulator's own closing report and are skipped.
define sim_all_runs
	@mkdir -p $(2)
	@failed=0; total=0; start=$$(date +%s%N); \
	while IFS= read -r line; do \
	  case "$$line" in ''|'#'*) continue;; esac; \
	  name=$$(echo "$$line" | sed 's/+//g; s/=/-/g; s/ /-/g'); \
	  total=$$((total + 1)); \
	  $(1) $$line +period_ns=$(SIM_PERIOD_NS) > $(2)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(2)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then echo "pass  $$line"; \
	  else echo "FAIL  $$line  ($(2)/$$name.log)"; failed=$$((failed + 1)); fi; \
	  grep -h '^FIGURE' $(2)/$$name.log | sed 's/^/      /'; \
	done < $(SIM_RUNS); \
	end=$$(date +%s%N); \
	echo "wall time $$(( (end - start) / 1000000 )) ms"; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-one bench-random-start bench-verilator

bench:
	$(call sim_all_runs,$(SIM_POPPY_RUN),$(SIM_BUILD)/logs)

# One run: make bench-one TEST=hazards, or TEST="random +seed=3"
bench-one:
	@test -n "$(TEST)" || { echo "TEST is not set"; exit 2; }
	@mkdir -p $(SIM_BUILD)/logs
	$(SIM_POPPY_RUN) +test=$(firstword $(TEST)) $(wordlist 2,99,$(TEST)) $(PLUSARGS) \
	  +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_BUILD)/logs/one.log
	@test "$$(tail -n 1 $(SIM_BUILD)/logs/one.log)" = "BENCH PASS"

# The reset run from random two-state start states of the design
bench-random-start:
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; \
	for start in $(SIM_START_SEEDS); do \
	  log=$(SIM_BUILD)/logs/random-start-$$start.log; \
	  $(SIM_POPPY_RUN) --two-state=random:$$start --two-state-module malmesbury_oc \
	    +test=resets +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  random start $$start"; \
	  else echo "FAIL  random start $$start  ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(SIM_START_SEEDS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same runs built as the sign-off builds them
bench-verilator:
	@mkdir -p $(SIM_BUILD)/verilator
	TMPDIR=/tmp $(SIM_VERILATOR) --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) -Wno-fatal \
	  --top-module malmesbury_oc_tb -Mdir $(SIM_BUILD)/verilator -o malmesbury_oc_tb \
	  $(SIM_SOURCES) > $(SIM_BUILD)/verilator/build.log 2>&1 || { tail -20 $(SIM_BUILD)/verilator/build.log; exit 1; }
	$(call sim_all_runs,$(SIM_VERILATED),$(SIM_BUILD)/verilator/logs)
