# ==============================================================================
# tools.mk : tool programs and their options
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------
SYNTH_EXE   := gatesyn
PNR_EXE     := /usr/local/bin/laypnr
VIEWER_EXE  := openroad

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The script reads its settings from the environment of this command.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The stock flow scripts drive the layout tool through OPENROAD_EXE. The
# router's further spacing rules are read by ROUTE_RULES_TCL, which the
# clean-up and ECO stages source before they route.
ROUTE_RULES_TCL := $(abspath tools/route_rules.tcl)
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) ROUTE_RULES_TCL=$(ROUTE_RULES_TCL)

# A session of the layout tool with the flow's thread count.
PNR_CMD       = $(PNR_EXE) -threads $(THREADS) -no_splash -exit

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The layout tool draws no pictures, so the open tool reads the DEF.
VIEWER_CMD    = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -threads $(THREADS) -no_splash -exit

# ------------------------------------------------------------------------------
# Presence of the tools
# ------------------------------------------------------------------------------
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) poppy eqcheck $(VIEWER_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present"
