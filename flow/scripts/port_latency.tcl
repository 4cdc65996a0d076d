# ==============================================================================
# port_latency.tcl : clock arrival at the registers of each port group
# ==============================================================================

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $::env(HANDOFF_CORNER)]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# The mode's constraints as sign-off reads them, driving cells included
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set groups {
  issue           clk      {issue_valid issue_op* issue_ready}
  fp_dispatch     clk      {fpd_*}
  sfu_dispatch    clk      {sfd_*}
  fp_writeback    clk      {fpw_*}
  sfu_writeback   clk      {sfw_*}
  load_return_in  clk      {l1_in_*}
  load_return_out clk      {l1_out_*}
  core_reset      clk      {rst_n}
  scan_0_14       clk      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                            scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                            scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
  ring            ring_clk {ring_in_* ring_out_*}
  ring_reset      ring_clk {ring_rst_n}
  scan_15         ring_clk {scan_in[15] scan_out[15]}
}

# Clock pins of the cells that take the inputs or drive the outputs. Clock
# gates whose enable comes from a port are counted apart, since they sit
# higher in the tree than the registers.
proc port_clock_pins { patterns } {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set found {}
  if { [llength $inputs] > 0 } {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell ne "" } {
        lappend found {*}[get_pins -of_objects $cell -filter "is_clock"]
      }
    }
  }
  if { [llength $outputs] > 0 } {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if { [get_cells -quiet -of_objects $pin] ne "" } {
        lappend found $pin
      }
    }
  }
  set registers {}
  set gates {}
  foreach pin [lsort -unique $found] {
    if { [string match $::env(CLOCK_GATE_CELLS) [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend gates $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $gates]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Early is the earliest early arrival, late the latest late arrival, and
# mean the mean of the midpoints, as the port budgets count.
set report [open $::env(HANDOFF_REPORT) w]
puts $report "corner $::env(HANDOFF_CORNER), constraints [file tail $::env(HANDOFF_SDC)], times in ps"
foreach clock {clk ring_clk} {
  puts $report [format "mean arrival  %-9s %7.1f" $clock [mean_clock_arrival $clock]]
}
puts $report [format "%-16s %-9s %9s %5s %7s %7s %7s" group clock registers gates early mean late]

foreach {group clock patterns} $groups {
  set early {}
  set late {}
  set middle {}
  lassign [port_clock_pins $patterns] registers gates
  foreach pin $registers {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if { $low eq "" || $high eq "" } {
      utl::error FLW 960 "[get_full_name $pin] has no clock arrival"
    }
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2.0}]
  }
  if { [llength $middle] == 0 } {
    utl::error FLW 961 "port group $group reaches no register"
  }
  puts $report [format "%-16s %-9s %9d %5d %7.1f %7.1f %7.1f" $group $clock [llength $middle] [llength $gates] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
    [tcl::mathfunc::max {*}$late]]
}
close $report
