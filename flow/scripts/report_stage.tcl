# ==============================================================================
# report_stage.tcl : timing, clocks and area after the clock tree
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# Routed stages are extracted, and the result is read for each corner, so
# that the fast corner's hold is not timed on the slow corner's load. The
# project's constraints are then read with the tree built, as sign-off
# reads them, so that port delays count from this layout's mean clock
# arrival. The parasitics are read once more after them, because a load
# that the constraints set is timed wrongly until then.
proc stage_parasitics { } {
  switch $::env(STAGE_PARASITICS) {
    placement {
      set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extraction {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(STAGE_DIR)/$::env(DESIGN_NAME).spef
      }
    }
  }
}

if { $::env(STAGE_PARASITICS) eq "extraction" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stage_dir/$::env(DESIGN_NAME).spef
}
stage_parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
stage_parasitics

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at the fast one.
set summary [open $stage_dir/timing.txt w]
foreach {label corner kind} {setup slow max hold fast min} {
  set wns [worst_slack -$kind -corner $corner]
  set tns [total_negative_slack -$kind -corner $corner]
  set failing [sta::endpoint_violation_count $kind]
  puts $summary [format "%-6s %-5s wns %9.1f ps   tns %12.1f ps   failing %6d" \
    $label $corner $wns $tns $failing]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
array set count {cells 0 hold 0 clock 0 filler 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [$master isFiller] } {
    incr count(filler)
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr count(cells)
  if { [string match hold* $name] } {
    incr count(hold)
  }
  if { [string match clkbuf* $name] || [string match clkinv* $name] } {
    incr count(clock)
  }
}
puts $summary [format "area   cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cells  %d, hold buffers %d, clock tree cells %d, fillers %d" \
  $count(cells) $count(hold) $count(clock) $count(filler)]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  with_output_to_variable text { report_clock_latency -corner $corner -digits 1 }
  puts $summary "latency $corner"
  puts $summary [string trimright $text]
}
close $summary

foreach corner $::env(CORNERS) {
  report_clock_skew -corner $corner -digits 1 > $stage_dir/skew_$corner.rpt
}
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $stage_dir/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $stage_dir/hold_paths.rpt
# Sign-off judges the slew of the scan enable tree, which the case analysis
# hides from the timer.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
set summary [open $stage_dir/timing.txt a]
puts $summary [format "limits slew %d, capacitance %d, fanout %d pins over" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
close $summary
report_design_area > $stage_dir/area.txt
