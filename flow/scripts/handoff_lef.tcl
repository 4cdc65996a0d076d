# ==============================================================================
# handoff_lef.tcl : abstract LEF of the routed block
# ==============================================================================

read_db $::env(HANDOFF_DB)

# Every layer that the block uses, M9 with its supply straps included, is
# blocked over the whole die, so the top reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
