# ==============================================================================
# synth.tcl : gatesyn synthesis of the block
# ==============================================================================

# Settings come from tools.mk through the environment.
set top       $::env(DESIGN_NAME)
set file_list $::env(SYNTH_FILE_LIST)
set sdc_file  $::env(SYNTH_SDC)
set netlist   $::env(SYNTH_NETLIST)
set stage_dir $::env(SYNTH_STAGES)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The standard cells come first because the first library sets the time unit.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
proc read_file_list { list_file } {
  set root [pwd]
  set list_dir [file dirname [file normalize $list_file]]
  set sources {}
  set includes {}
  set handle [open $list_file r]
  foreach line [split [read $handle] "\n"] {
    regsub {(//|#).*$} $line {} line
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [regexp {^\+incdir\+(.*)$} $line -> dir] } {
      lappend includes $dir
      continue
    }
    if { [file exists [file join $root $line]] } {
      lappend sources [file join $root $line]
    } else {
      lappend sources [file join $list_dir $line]
    }
  }
  close $handle
  return [list $sources $includes]
}

lassign [read_file_list $file_list] sources includes
set include_args {}
foreach dir $includes {
  lappend include_args -include $dir
}

# Registers keep their names and stay even where constant or equal, so
# that the sign-off comparison of registers with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$include_args {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
file mkdir $stage_dir
synthesize -stages $stage_dir

report_results
report_cell_usage -flat
write_netlist $netlist
