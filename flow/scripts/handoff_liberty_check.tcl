# ==============================================================================
# handoff_liberty_check.tcl : read a block timing model back
# ==============================================================================

# The timer exits with 0 after a failed command, so every failure here ends
# in an explicit exit 1.
proc fail { message } {
  puts "liberty: FAIL $message"
  exit 1
}

proc port_name { port } {
  if { $port eq "NULL" } {
    return "-"
  }
  return [$port name]
}

set model $::env(HANDOFF_LIBERTY)
set design $::env(DESIGN_NAME)
set report [open $::env(HANDOFF_REPORT) w]

if { [catch { read_liberty $model } message] } {
  fail "[file tail $model] is unreadable: $message"
}
set cells [get_lib_cells -quiet */$design]
if { [llength $cells] != 1 } {
  fail "[file tail $model] holds [llength $cells] cells named $design"
}
set cell [lindex $cells 0]
puts $report "model [file tail $model], cell [get_full_name $cell]"

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  if { [$port is_pwr_gnd] } {
    continue
  }
  set direction [sta::liberty_port_direction $port]
  set width 1
  set range ""
  if { [$port is_bus] } {
    set indices {}
    set members [$port member_iterator]
    while { [$members has_next] } {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set width [llength $indices]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $report "port [$port name] $direction $width"
  lappend names [$port name]
  lappend declarations "  $direction $range[$port name];"
  lappend connections ".[$port name]([$port name])"
}
$iterator finish

# ------------------------------------------------------------------------------
# Arcs by clock and role
# ------------------------------------------------------------------------------
array set count {}
array set first {}
foreach arc_set [$cell timing_arc_sets] {
  set from [port_name [$arc_set from]]
  set to [port_name [$arc_set to]]
  set role [$arc_set role]
  incr count($from,$role)
  if { ![info exists first($from,$role)] } {
    set first($from,$role) $to
  }
}
foreach key [lsort [array names count]] {
  lassign [split $key ,] from role
  puts $report [format "arcs %-10s %-22s %6d" $from $role $count($key)]
}

set missing {}
foreach clock $::env(HANDOFF_CLOCKS) {
  foreach role {"Reg Clk to Q" setup hold} {
    if { ![info exists count($clock,$role)] } {
      lappend missing "$clock $role"
    }
  }
}
if { [llength $missing] > 0 } {
  close $report
  fail "[file tail $model] has no arcs for: [join $missing {, }]"
}

# ------------------------------------------------------------------------------
# Delays of a few arcs
# ------------------------------------------------------------------------------
# The model stands as the only cell of a small design, so that the timer
# computes its arcs as the top will.
set wrapper [file rootname $::env(HANDOFF_REPORT)]_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

if { [catch {
  read_verilog $wrapper
  link_design ${design}_wrapper
} message] } {
  fail "[file tail $model] does not link: $message"
}
set_load 5 [all_outputs]

# The timer shows a check arc of the side that it is asked for, so hold
# comes with -min.
foreach clock $::env(HANDOFF_CLOCKS) {
  foreach {role side} {"Reg Clk to Q" -max setup -max hold -min} {
    set pin $first($clock,$role)
    puts $report "\n---- $clock to $pin ($role)"
    with_output_to_variable text [list report_dcalc -from [get_pins u_block/$clock] \
      -to [get_pins u_block/$pin] $side -digits 1]
    puts $report [string trimright $text]
  }
}
close $report
puts "liberty: [file tail $model] read back"
