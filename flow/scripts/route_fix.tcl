# ==============================================================================
# route_fix.tcl : flavour swaps and timing repair after routing
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set fix_dir $::env(FIX_DIR)
set report [open $fix_dir/fix.txt w]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# As in the stage reports: the routed design is extracted, and the project's
# constraints are read with the tree built, between two reads of the result.
define_process_corner -ext_model_index 0 X
proc fix_parasitics { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::fix_dir/fix.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::fix_dir/fix.spef
  }
}
fix_parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $fix_dir/fix.spef
}

# The bank read and the slot clock gate enables, as the read path report
# finds them
set slot_data [get_pins -hierarchical {g_slice*.u_slice.g_collector*.g_slot*.data_q*/D}]
set slot_gate [get_pins -hierarchical {g_slice*.u_slice.g_collector*.g_slot*.u_slot_gate.u_icg*/ENA}]
if { [llength $slot_data] == 0 || [llength $slot_gate] == 0 } {
  utl::error FLW 960 "no slot data registers or slot clock gates found"
}

proc fix_slack { label } {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set data [worst_slack_to $::slot_data]
  set gate [worst_slack_to $::slot_gate]
  set line [format "%-16s setup %7.1f  tns %9.1f  hold %6.1f  slot data %6.1f  gate %6.1f" $label \
    $setup [total_negative_slack -max -corner slow] $hold $data $gate]
  puts $::report $line
  puts "fix: $line"
  return [list $setup $hold]
}

proc worst_slack_to { pins } {
  set paths [find_timing_paths -path_delay max -corner slow -to $pins]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# ------------------------------------------------------------------------------
# Flavour swaps
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/flavour_swap.tcl

fix_slack "routed"
swap_flavours "slot data" [concat $slot_data $slot_gate] $::env(FIX_READ_PATH_SLACK)
swap_flavours "setup" {} $::env(FIX_SETUP_SLACK)
lassign [fix_slack "after swaps"] setup hold

# ------------------------------------------------------------------------------
# Repair on the routed design
# ------------------------------------------------------------------------------
# Only where setup or hold still lacks its margin. Fillers go, repair runs
# within an incremental global route, the changed cells are legalized, and
# each net whose pins changed or moved loses its wires before the detailed
# route takes it again.
if { $setup < $::env(FIX_SETUP_SLACK) || $hold < $::env(FIX_HOLD_SLACK) } {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  source $::env(FLOW_SCRIPTS)/grt_setup.tcl
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(FIX_SETUP_SLACK) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(FIX_HOLD_SLACK)
  detailed_placement

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location
      regsub {_[A-Z]+$} $master "" old_cell
      regsub {_[A-Z]+$} [[$inst getMaster] getName] "" new_cell
      if { [$inst getLocation] eq $location && $old_cell eq $new_cell } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts $report "repair            [dict size $nets] nets routed again"

  set route_args [list -output_drc $fix_dir/fix_drc.rpt -verbose 1]
  if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  set drc [open $fix_dir/fix_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  puts $report "route             $violations violations"
  if { $violations > 0 } {
    utl::error FLW 961 "detailed route after repair left $violations violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  fix_parasitics
  source $::env(FLOW_SDC_FILE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $fix_dir/fix.spef
  }
  fix_slack "after repair"
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
