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
