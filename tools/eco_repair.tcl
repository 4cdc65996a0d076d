# ==============================================================================
# eco_repair.tcl : layout tool settings for the ECO's repair
# ==============================================================================

# High effort lets setup repair rebuild the copied cones and buffer them
# as a whole, where normal effort changed a few cells at a time and
# stopped 50 to 80 ps short.
set_opt_config -effort high -keep_cones 0
