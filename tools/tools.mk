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
# The stock flow scripts drive the layout tool through OPENROAD_EXE.
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE)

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
