# ==============================================================================
# handoff_timing_model.tcl : Liberty model of one mode at one corner
# ==============================================================================

# Only this corner's libraries are loaded. With several corners in one
# session the fast model can take the slow clock-to-output, which hides
# hold misses at the top.
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $::env(HANDOFF_CORNER)]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The constraints come without set_driving_cell, because the model would
# count the driver of the clock port into every arc. The SPEF is read again
# after them, since a load that they set is timed wrongly until then.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Only a check that the session reads the layout. The ports have no driving
# cells here, so the slack is not sign-off's.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_MODEL)
