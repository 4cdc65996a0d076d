# ==============================================================================
# eco_output_slack.tcl : setup slack of the rebuilt logic's outputs
# ==============================================================================
# For an ECO database whose copied logic was rebuilt, writes the worst
# setup slack at SS of each output of the rebuilt module, one net a line
# (name in the patched netlist, slack in ps), from the database's own
# extraction. A later ECO run can ask those outputs that missed to come
# that much earlier (ECO_REBUILD_SLACK).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SLACK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SLACK_SPEF)
}

set prefix $::env(ECO_CELL_PREFIX)
set in [open $::env(ECO_SLACK_NETS)]
set names [split [string trim [read $in]] "\n"]
close $in
set out [open $::env(ECO_SLACK_OUT) w]
set written 0
foreach name $names {
  set net [get_nets -quiet "$prefix$name"]
  if { $net eq "" } {
    utl::error FLW 970 "eco_output_slack: no net $prefix$name in the database"
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && ![string match "*INF*" $slack] } {
      set worst $slack
    }
  }
  if { $worst ne "" } {
    puts $out "$name\t[format %.1f $worst]"
    incr written
  }
}
close $out
puts "eco_output_slack: [llength $names] outputs, $written timed"
