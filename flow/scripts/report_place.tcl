# ==============================================================================
# report_place.tcl : timing and DEF of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at the fast one.
set summary [open $stage_dir/timing.txt w]
foreach {label corner kind} {setup slow -max hold fast -min} {
  set wns [worst_slack $kind -corner $corner]
  set tns [total_negative_slack $kind -corner $corner]
  puts $summary [format "%-6s %-5s wns %9.1f ps   tns %12.1f ps" $label $corner $wns $tns]
}
close $summary

report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $stage_dir/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $stage_dir/hold_paths.rpt
report_design_area > $stage_dir/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# ------------------------------------------------------------------------------
# Layout for checks and pictures
# ------------------------------------------------------------------------------
write_def $stage_dir/$::env(DESIGN_NAME).def
