# =============================================================================
# Makefile: rumur models of the writeback ordering
# =============================================================================

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
CFLAGS  := -O2 -mcx16
BUILD   ?= $(abspath ../build/model)
MODELS  := pipeline messages

# model, then the switches that make it wrong
BAD     := pipeline:HOLD_TWO=0 pipeline:SKID_RULE=0 pipeline:FORCED_WRITE=0 messages:WAR_RULE=0

.PHONY: model model-bad
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# Verifier build
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Full run, liveness included
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	$< > $(BUILD)/$*.log 2>&1 || { grep -v 'explored\|further liveness' $(BUILD)/$*.log | tail -n 60; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: no error found"; grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -n 1
	touch $@

# Each wrong variant must give a counterexample. The liveness check is
# dropped to keep the run short, since every variant breaks a safety check.
model-bad: | $(BUILD)
	@for variant in $(BAD); do \
	  model=$${variant%%:*}; switches=$${variant#*:}; \
	  name=$$model-$$(echo $$switches | tr '=,' '--'); \
	  cp $$model.m $(BUILD)/$$name.m; \
	  for setting in $$(echo $$switches | tr , ' '); do \
	    switch=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i -e "s/^  $$switch *: [01];/  $$switch : $$value;/" $(BUILD)/$$name.m; \
	    grep -q "^  $$switch : $$value;" $(BUILD)/$$name.m || { echo "$$name: switch $$switch not found"; exit 1; }; \
	  done; \
	  sed -i -e '/^liveness/,/;$$/d' $(BUILD)/$$name.m; \
	  $(RUMUR) --threads $(THREADS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name.bin $(BUILD)/$$name.c -lpthread || exit 1; \
	  if $(BUILD)/$$name.bin > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no counterexample, the check is blind"; exit 1; \
	  fi; \
	  echo "$$name: counterexample found as expected"; \
	  grep -A2 'error trace for' $(BUILD)/$$name.log | tail -n 1; \
	  grep '^Rule' $(BUILD)/$$name.log | sed 's/ fired\.$$//'; \
	done
