# ==============================================================================
# eco_routed_repair.tcl : last repair rounds of the ECO on its routes
# ==============================================================================

# Rounds for any gain, since the ECO closes narrow misses here
repair_routed_timing -rounds 4 -setup_margin 5 -all_gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
