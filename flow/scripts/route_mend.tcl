# ==============================================================================
# route_mend.tcl : metal that breaks the kit's rules, mended on the fixed design
# ==============================================================================
# Placement, the clock tree and every wire that meets the rules stay as the
# fix stage left them. Two kinds of metal are mended:
#  - supply stacks whose cut arrays match MEND_STACK_VIAS (five cuts, whose
#    M5 is 0.480 um across, an even multiple of the minimum width) are taken
#    out, every via of the stack;
#  - signal nets with a line end that breaks the spacing rules of
#    ROUTE_RULES_LEF lose their wires and are routed again under them.
# The stage ends with an error if the router leaves a violation. Cells on
# paths that the new wires leave under the fix stage's margins then take
# their twin of the same footprint, as in the fix stage, and the stage ends
# with an error if setup or hold is still under 0.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mend_dir $::env(MEND_DIR)
set report [open $mend_dir/mend.txt w]

proc say { line } {
  puts $::report $line
  puts "mend: $line"
}

# ------------------------------------------------------------------------------
# Supply stacks
# ------------------------------------------------------------------------------
# A stack is the vias of one supply net that share a centre, with the
# net's other shapes that lie inside the vias' outline (the landings that
# the grid generator draws beside them). Each centre with a via of a
# matching name loses its stack.
proc via_name { sbox } {
  set via [$sbox getBlockVia]
  if { $via == "NULL" } {
    set via [$sbox getTechVia]
  }
  return [$via getName]
}

set stacks 0
set vias 0
set shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set centres {}
  set by_centre {}
  set others {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        lappend others $sbox
        continue
      }
      set centre [$sbox getViaXY]
      dict lappend by_centre $centre $sbox
      if { [string match $::env(MEND_STACK_VIAS) [via_name $sbox]] } {
        dict set centres $centre 1
      }
    }
  }
  set places {}
  set outlines {}
  foreach centre [dict keys $centres] {
    incr stacks
    lappend places [format "(%.3f, %.3f)" {*}[lmap v $centre { expr { double($v) / $dbu } }]]
    set outline {}
    foreach sbox [dict get $by_centre $centre] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if { $outline eq {} } {
        set outline $box
      } else {
        set outline [list [expr { min([lindex $outline 0], [lindex $box 0]) }] \
          [expr { min([lindex $outline 1], [lindex $box 1]) }] \
          [expr { max([lindex $outline 2], [lindex $box 2]) }] \
          [expr { max([lindex $outline 3], [lindex $box 3]) }]]
      }
      odb::dbSBox_destroy $sbox
      incr vias
    }
    lappend outlines $outline
  }
  foreach sbox $others {
    foreach outline $outlines {
      lassign $outline x1 y1 x2 y2
      if { [$sbox xMin] >= $x1 && [$sbox yMin] >= $y1 && [$sbox xMax] <= $x2 && [$sbox yMax] <= $y2 } {
        odb::dbSBox_destroy $sbox
        incr shapes
        break
      }
    }
  }
  say [format "%-4s stacks taken out  %d %s" $net_name [dict size $centres] \
    [join [lrange $places 0 2] " "]]
}
say "stacks taken out  $stacks, $vias vias and $shapes landings"

# ------------------------------------------------------------------------------
# Line ends
# ------------------------------------------------------------------------------
source $::env(ROUTE_RULES_TCL)

# Violations of the router's rules in a report: a list of {type layer nets}
proc read_violations { file } {
  set found {}
  set stream [open $file]
  set type ""
  set sources {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources {}
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> text] } {
      set sources $text
    } elseif { [regexp {on Layer (\S+)} $line -> layer] } {
      lappend found [list $type $layer $sources]
    }
  }
  close $stream
  return $found
}

proc signal_net { source } {
  if { ![regexp {^net:(.*)$} $source -> name] } {
    return NULL
  }
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    return NULL
  }
  return $net
}

detailed_route -check_only -output_drc $mend_dir/rules_before.rpt
set before [read_violations $mend_dir/rules_before.rpt]
set counts {}
set nets {}
foreach violation $before {
  lassign $violation type layer sources
  dict incr counts "$type on $layer"
  set own 0
  foreach source $sources {
    set net [signal_net $source]
    if { $net != "NULL" } {
      dict set nets [$net getName] $net
      incr own
    }
  }
  if { $own == 0 } {
    utl::error FLW 962 "mend: no signal net to route again for $type on $layer ($sources)"
  }
}
say "violations before  [llength $before]"
dict for {what count} $counts {
  say [format "  %-40s %d" $what $count]
}

if { [dict size $nets] > 0 } {
  source $::env(FLOW_SCRIPTS)/grt_setup.tcl
  global_route -start_incremental
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $mend_dir/mend_drc.rpt -verbose 1]
  if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
}
say "nets routed again  [dict size $nets]"

detailed_route -check_only -output_drc $mend_dir/rules_after.rpt
set after [llength [read_violations $mend_dir/rules_after.rpt]]
say "violations after   $after"
if { $after > 0 } {
  utl::error FLW 963 "mend: $after violations left ($mend_dir/rules_after.rpt)"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# As in the fix stage: the routed design is extracted, and the constraints
# are read with the tree built, between two reads of the result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $mend_dir/mend.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $mend_dir/mend.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $mend_dir/mend.spef
}

# The bank read and the slot clock-gate enables, as the fix stage finds them
set slot_data [get_pins -hierarchical {g_slice*.u_slice.g_collector*.g_slot*.data_q*/D}]
set slot_gate [get_pins -hierarchical {g_slice*.u_slice.g_collector*.g_slot*.u_slot_gate.u_icg*/ENA}]
if { [llength $slot_data] == 0 || [llength $slot_gate] == 0 } {
  utl::error FLW 964 "mend: no slot data registers or slot clock gates found"
}

proc mend_slack { label } {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set paths [find_timing_paths -path_delay max -corner slow -to [concat $::slot_data $::slot_gate]]
  set read [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9 }]
  say [format "%-16s setup %7.1f  tns %9.1f  hold %6.1f  read path %6.1f" $label $setup \
    [total_negative_slack -max -corner slow] $hold $read]
  return [list $setup $hold]
}

# Wires that moved can take back some of the fix stage's margins. As there,
# cells on the read path under FIX_READ_PATH_SLACK and on any path under
# FIX_SETUP_SLACK take their twin of the same footprint, so no wire moves.
mend_slack "routed again"
source $::env(FLOW_SCRIPTS)/flavour_swap.tcl
swap_flavours "read path" [concat $slot_data $slot_gate] $::env(FIX_READ_PATH_SLACK)
swap_flavours "setup" {} $::env(FIX_SETUP_SLACK)
lassign [mend_slack "after swaps"] setup hold
if { $setup < 0 || $hold < 0 } {
  utl::error FLW 965 "mend: setup $setup ps or hold $hold ps under 0 after the swaps"
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
