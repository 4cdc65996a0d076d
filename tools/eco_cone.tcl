# ==============================================================================
# eco_cone.tcl : gatesyn rebuild of the ECO's copied logic for its times
# ==============================================================================
# Reads the module that scripts/eco_patch.py writes (cone.v, library cells
# only) and its times (cone.sdc), builds its cells anew for those times and
# writes cone_mapped.v. Usage: gatesyn eco_cone.tcl FOLDER; libraries,
# excluded cells and threads come from the environment as for synth.tcl.
set folder [lindex $argv 0]

set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

set_design_rules -same_polarity -rebuild cells
set_port_buffer -none
read_rtl -top eco_cone $folder/cone.v
read_sdc $folder/cone.sdc

synthesize -effort high
report_results
report_checks -path_delay max -group_path_count 5 -format full
write_netlist $folder/cone_mapped.v
