# ==============================================================================
# report_skew_graph.tcl : register pairs near the setup and hold limits
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SKEW_GRAPH_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints and parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SKEW_GRAPH_SPEF)
}

# Register pairs
# Up to 12 start points for each end, setup at the slow corner under
# SKEW_GRAPH_SETUP ps and hold at the fast corner under SKEW_GRAPH_HOLD ps.
proc skew_graph_node { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] > 0 } {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  return "port:$name"
}

proc skew_graph_write { file paths } {
  set out [open $file w]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [join [list [skew_graph_node $start] [skew_graph_node $end] $end \
      [get_property $path slack]] "\t"]
  }
  close $out
  puts "report_skew_graph: [llength $paths] paths in $file"
}

skew_graph_write $::env(SKEW_GRAPH_DIR)/setup.tsv [find_timing_paths -path_delay max -corner slow \
  -group_path_count 400000 -endpoint_path_count 12 -unique_paths_to_endpoint \
  -slack_max $::env(SKEW_GRAPH_SETUP)]
skew_graph_write $::env(SKEW_GRAPH_DIR)/hold.tsv [find_timing_paths -path_delay min -corner fast \
  -group_path_count 400000 -endpoint_path_count 12 -unique_paths_to_endpoint \
  -slack_max $::env(SKEW_GRAPH_HOLD)]
