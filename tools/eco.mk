# ==============================================================================
# eco.mk : layout tool options of the ECO stage
# ==============================================================================

# Timing repair in the ECO moves no cell of the closed layout, makes no gate
# copies and leaves the clock tree alone (the last-gasp step may change it).
# Hold repair pads only the ends that miss, not every end of the closed
# design that has little in hand.
ECO_REPAIR_ARGS = -skip_cell_moves -skip_gate_cloning -skip_last_gasp
ECO_HOLD_ARGS   = -hold_missed_only

# Repair settings that the layout tool keeps in the design
ECO_REPAIR_TCL  = $(abspath tools/eco_repair.tcl)

# Last rounds on the routed database, by the layout tool's own command
ECO_ROUTED_REPAIR_TCL = $(abspath tools/eco_routed_repair.tcl)

# Rebuild of the copied logic for the closed design's times: synthesis of
# the module that scripts/eco_patch.py writes ({dir} is its folder), with
# the block's libraries and excluded cells. ECO_REBUILD_LOGIC in the flow
# settings turns it on.
ECO_REBUILD_SCRIPT  = $(abspath tools/eco_cone.tcl)
ECO_REBUILD_COMMAND = SYNTH_THREADS=$(THREADS) SYNTH_LIB_FILES='$(strip $(ECO_LIB_FILES))' \
  SYNTH_DONT_USE='$(DONT_USE_LIST)' gatesyn $(ECO_REBUILD_SCRIPT) {dir}
