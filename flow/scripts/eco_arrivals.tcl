# ==============================================================================
# eco_arrivals.tcl : arrival and required times of the closed design
# ==============================================================================
# Writes, for the closed routed database at the slow corner, the latest
# arrival and the required time of every cell output, and of the data and
# enable inputs of registers and clock gates, one pin a line:
#   instance  pin  arrival_ps  required_ps
# The ECO's rebuild of its copied logic reads them as the times at which
# its inputs come and its outputs are needed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_time { value } {
  if { $value eq "" || [string match "*INF*" $value] } {
    return "-"
  }
  return [format "%.1f" $value]
}

set out [open $::env(ECO_ARRIVALS) w]
puts $out "# period [format %.1f [get_property [get_clocks clk] period]]"
set count 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if { $lib_cell eq "" } {
    continue
  }
  set sequential [get_property $lib_cell is_sequential]
  foreach pin [get_pins -quiet -of_objects $inst] {
    set direction [get_property $pin direction]
    set pin_name [get_property $pin lib_pin_name]
    if { $direction ne "output" && !($sequential && ($pin_name eq "D" || $pin_name eq "ENA")) } {
      continue
    }
    set arrival [eco_time [get_property $pin arrival_max]]
    set slack [get_property $pin slack_max]
    if { $arrival eq "-" || [eco_time $slack] eq "-" } {
      continue
    }
    puts $out "$name\t$pin_name\t$arrival\t[format %.1f [expr { $arrival + $slack }]]"
    incr count
  }
}
close $out
puts "eco_arrivals: $count pins"
