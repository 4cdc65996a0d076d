# ==============================================================================
# report_read_path.tcl : slack of the bank read and slot capture paths
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(READ_PATH_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The extraction of the final stage is read for each corner, and read again
# after the constraints, as the stage report does.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(READ_PATH_SPEF)
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(READ_PATH_SPEF)
}

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------
# read:    macro clock pins to the slot data registers (macro access, bank
#          bus, bank select)
# capture: the slot load decision, at the slice copies of slot_load and at
#          the collectors' waiting and loading registers
# gate:    the enables of the slot clock gates and of their copies
# compare: the write age's expected-age and bus-age registers to every end
#          they reach (ECO database only)
set macros [get_cells -hierarchical -filter "ref_name == $::env(MACRO_NAME)"]
set macro_clocks [get_pins -of_objects $macros -filter "lib_pin_name == $::env(MACRO_CLOCK_PIN)"]
set slot_data [get_pins -hierarchical {g_slice*.u_slice.g_collector*.g_slot*.data_q*/D}]
set slot_load [get_pins -hierarchical {g_slice*.u_slice.g_collector*.g_slot*.slot_load*/D
  g_collector*.u_collector.waiting*/D g_collector*.u_collector.loading*/D}]
set slot_gate [get_pins -hierarchical {g_slice*.u_slice.g_collector*.g_slot*.u_slot_gate.u_icg*/ENA}]
set age_clocks [get_pins -hierarchical {g_collector*.u_collector.expected_age*/CLK
  g_bank*.u_wb_queue.bus_age*/CLK}]

set report_dir $::env(READ_PATH_DIR)
set summary [open $report_dir/read_path.txt w]
puts $summary [format "%-8s %-5s %9s %9s  %s" group corner endpoints wns "worst endpoint"]
file delete $report_dir/read_path.rpt

# A group whose pins match nothing, or that has no timed path, is written
# with no slack, so that the check fails on it.
proc report_group { summary name from to } {
  set options [list -path_delay max -corner slow -to $to]
  if { [llength $from] } {
    lappend options -from $from
  }
  set paths {}
  if { [llength $to] } {
    set paths [find_timing_paths {*}$options]
  }
  if { [llength $paths] == 0 } {
    puts $summary [format "%-8s %-5s %9d %9s  %s" $name slow [llength $to] none -]
    return
  }
  set path [lindex $paths 0]
  puts $summary [format "%-8s %-5s %9d %9.1f  %s" $name slow [llength $to] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  report_checks {*}$options -fields {slew cap fanout} -digits 1 >> $::report_dir/read_path.rpt
}

report_group $summary read $macro_clocks $slot_data
report_group $summary capture {} $slot_load
report_group $summary gate {} $slot_gate

# The closed design has no age registers, so its compare group is written
# with no endpoint.
set age_ends {}
if { [llength $age_clocks] } {
  foreach path [find_timing_paths -path_delay max -corner slow -from $age_clocks \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend age_ends [get_property $path endpoint]
  }
}
report_group $summary compare $age_clocks $age_ends
close $summary
