# ==============================================================================
# eco.tcl : functional change on the closed routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
# The router's further spacing rules, for every detailed route below
source $::env(ROUTE_RULES_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints and parasitics of the closed design
# ------------------------------------------------------------------------------
# Nets that the edits make get placement estimates. The others keep the
# extracted values of the closed design, so that repair sees the paths
# that the change touched and leaves the rest as signed off.
set_dont_use $::env(ECO_DONT_USE)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

set ::env(ECO_PARASITICS) $::env(ECO_SPEF)
proc eco_parasitics { } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_PARASITICS)
  }
}

proc eco_slack { label } {
  set text [format "%-16s setup slow %8.1f ps   hold fast %8.1f ps" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  puts "eco: $text"
  return $text
}

eco_parasitics
set slack_before [eco_slack "closed design"]
set before [eco_snapshot]
set filler_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    incr filler_count
  }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
remove_fillers
source $::env(FLOW_SCRIPTS)/grt_setup.tcl
global_route -start_incremental

source $::env(ECO_EDITS)
set swept [eco_sweep]
set direct [eco_direct_taps]
puts "eco: [llength $::eco_cells] cells added, [llength $::eco_registers] of them registers, $swept swept, $direct taps joined to their nets"

# ------------------------------------------------------------------------------
# Placement, clock and scan
# ------------------------------------------------------------------------------
eco_strengthen
eco_place_cells $::eco_cells 6
set ::eco_tree_cells 0
eco_fanout_trees
eco_clock_registers
set chains [eco_stitch [eco_read_chains $::env(ECO_CHAINS)]]
eco_write_chains $eco_dir/scan_chains.txt $chains
global_connect

# The copied cones start at their anchors, in the crowded control column,
# where the router did not converge (3,771 violations at x 160 to 180 um).
# They are spread by the global placer to ECO_SPREAD_DENSITY, with every
# cell of the closed design held in place, and keep ECO_CELL_PADDING sites
# free on each side. The change routed at densities of 0.75 to 0.95, and
# the densest spread gave the shortest wires (-119 ps at 0.75, -70 ps at
# 0.95 in 4-thread trials).
# Taps stay at their drivers, so that a net of the closed design gains only
# a short stub: one spread away drove a weak closed gate to 168 ps of slew.
set held {}
set new_cells [dict create]
set spread {}
foreach inst $::eco_cells {
  if { !$::env(ECO_PIN_TAPS) || ![dict exists $::eco_tap_cells $inst] } {
    dict set new_cells $inst 1
    lappend spread $inst
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $inst] } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_placement -incremental -routability_driven -density $::env(ECO_SPREAD_DENSITY)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
eco_column_relief $spread
set_placement_padding -instances [get_cells [lmap inst $::eco_cells { $inst getName }]] \
  -left $::env(ECO_CELL_PADDING) -right $::env(ECO_CELL_PADDING)
eco_legalize $::eco_cells
puts "eco: [dict get [eco_changes $before] moved] closed cells moved after placement"

# ------------------------------------------------------------------------------
# Repair and route
# ------------------------------------------------------------------------------
# The closed design has no violation, so repair works on the paths that the
# change made. Hold ends that it leaves (RSZ-0064) get a delay cell at the
# pin. The first round repairs on estimates of the new wires, and each
# further round, up to ECO_REPAIR_ROUNDS, on the extracted route of the one
# before, while setup or hold still fails.
# Repair's own placement of its buffers shifts cells of the closed design
# by a few sites (663 in a trial). With ECO_FIX_CLOSED they are fixed while
# it runs, which cost that trial 26 ps of setup.
proc eco_repair { } {
  set fixed {}
  set new [dict create]
  foreach inst $::eco_cells {
    dict set new $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { $::env(ECO_FIX_CLOSED) && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst] } {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  set inserted 0
  for { set round 0 } { $round < $::env(ECO_HOLD_ROUNDS) } { incr round } {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
        -slack_max 0.0] {
      set pin [get_full_name [get_property $path endpoint]]
      if { [llength [get_pins -quiet $pin]] > 0 } {
        lappend pins $pin
      }
    }
    if { [llength $pins] == 0 } {
      break
    }
    # A held net takes a delay cell in front of the new pin alone, which
    # leaves its closed loads as they were.
    foreach pin [lsort -unique $pins] {
      set name "${::env(ECO_CELL_PREFIX)}hold_[incr ::eco_hold_cells]"
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] \
        -buffer_name $name -net_name "${name}_net"
      $net setDoNotTouch $held
      incr inserted
    }
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_PARASITICS)
    }
  }
  return $inserted
}

proc eco_extract { eco_dir } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_dir/eco.spef
  set ::env(ECO_PARASITICS) $eco_dir/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_dir/eco.spef
  }
}

# With ECO_REPAIR_NEW_ONLY, repair works on the new cells and the nets that
# they drive or read, and every other cell and net keeps its size, place and
# wires. A closed load that repair put behind a new buffer goes back to its
# own net after each repair (eco_restore_loads): such a buffer took a closed
# path to fpd_ctl from +28 to -32 ps.
# Repair of the whole design resized 2,649 closed cells in run 17 and
# buffered closed nets, which alone took paths that met by 40 to 66 ps in
# the closed design to misses of 26 to 32 ps.
set ::eco_touched_closed 0
if { $::env(ECO_REPAIR_NEW_ONLY) } {
  set new_cells [dict create]
  foreach inst $::eco_cells {
    dict set new_cells [$inst getName] 1
  }
  # The closed buffers and inverters behind a new driver carry only the
  # change's paths (the allocation selects that new drivers took over), so
  # they count with the new cells.
  set pending {}
  foreach inst $::eco_cells {
    foreach iterm [eco_signal_iterms $inst] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
  set trees 0
  if { !$::env(ECO_FREE_TREES) } {
    set pending {}
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [dict exists $new_cells [$inst getName]]
           || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      dict set new_cells [$inst getName] 1
      incr trees
      foreach output [eco_signal_iterms $inst] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set held_cells 0
  foreach inst [$block getInsts] {
    if { ![dict exists $new_cells [$inst getName]] && ![[$inst getMaster] isFiller] } {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  set held_nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      if { [dict exists $new_cells [[$iterm getInst] getName]] } {
        set touched 1
        break
      }
    }
    if { !$touched } {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  puts "eco: repair holds $held_cells cells and $held_nets nets of the closed design, and\
    works on $trees closed buffers behind new drivers"
}

# Settings that the layout tool keeps for its repair steps (ECO_REPAIR_TCL)
if { $::env(ECO_REPAIR_TCL) ne "" } {
  source $::env(ECO_REPAIR_TCL)
}

set ::eco_hold_cells 0
set rerouted 0
set violations 0
define_process_corner -ext_model_index 0 X
for { set round 1 } { $round <= $::env(ECO_REPAIR_ROUNDS) } { incr round } {
  if { $round > 1 } {
    if { [worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0 } {
      break
    }
    set round_start [eco_snapshot]
    global_route -start_incremental
  } else {
    set round_start $before
    eco_parasitics
    eco_slack "after edits"
  }
  set repair_start [eco_snapshot]
  eco_repair
  if { $::env(ECO_REPAIR_NEW_ONLY) && $::env(ECO_RESTORE_LOADS) } {
    puts "eco: [eco_restore_loads $repair_start $new_cells] closed loads back on their nets"
  }
  eco_slack "round $round repair"

  # Cells that repair made or resized move; the rest stay locked.
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    if { ![dict exists [lindex $round_start 0] $name] } {
      lappend movable $inst
    } elseif { [lindex [dict get [lindex $round_start 0] $name] 0] ne [[$inst getMaster] getName] } {
      lappend movable $inst
    }
  }
  eco_legalize $movable
  puts "eco: [dict get [eco_changes $before] moved] closed cells moved after round $round legalization"

  # Each net whose pins changed or moved loses its wires and is routed again.
  set changes [eco_changes $round_start]
  foreach name [dict get $changes nets] {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr rerouted [llength [dict get $changes nets]]
  global_route -end_incremental
  puts "eco: round $round routes [llength [dict get $changes nets]] nets"

  set violations [eco_route $eco_dir/eco_drc_$round.rpt]
  puts "eco: [dict get [eco_changes $before] moved] closed cells moved after round $round route"
  if { $violations > 0 } {
    write_db $eco_dir/eco_failed.odb
    utl::error FLW 976 "ECO: detailed route left $violations violations ($eco_dir/eco_drc_$round.rpt)"
  }
  eco_extract $eco_dir
  set slack_after [eco_slack "round $round route"]
}

# ------------------------------------------------------------------------------
# Repair of the routed database
# ------------------------------------------------------------------------------
# The rounds above stop gaining once the change is routed. The layout
# tool's repair of routed timing (ECO_ROUTED_REPAIR_TCL) then takes the
# last rounds, with its own routing and extraction, and the router is run
# once more to count what it left.
if { $::env(ECO_ROUTED_REPAIR_TCL) ne "" } {
  set round_start [eco_snapshot]
  set fixed {}
  foreach inst [$block getInsts] {
    if { $::env(ECO_FIX_CLOSED) && [$inst getPlacementStatus] eq "PLACED"
         && [dict exists [lindex $before 0] [$inst getName]] } {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  source $::env(ECO_ROUTED_REPAIR_TCL)
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  incr rerouted [llength [dict get [eco_changes $round_start] nets]]
  set violations [eco_route $eco_dir/eco_drc_routed.rpt]
  if { $violations > 0 } {
    write_db $eco_dir/eco_failed.odb
    utl::error FLW 981 "ECO: routed repair left $violations violations ($eco_dir/eco_drc_routed.rpt)"
  }
  eco_extract $eco_dir
  set slack_after [eco_slack "routed repair"]
}

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/6_1_fill.odb
write_sdc $eco_dir/6_1_fill.sdc

set changes [eco_changes $before]
set report [open $eco_dir/eco.txt w]
puts $report "cells added        [dict get $changes added] ([llength $::eco_registers] registers, [dict size $::eco_taps] taps, $::eco_tree_cells tree buffers, $::eco_clock_leaves clock leaf buffers, $::eco_hold_cells hold cells)"
puts $report "registers renamed  [dict size $::eco_renamed]"
puts $report "cells removed      [dict get $changes removed] ($swept swept after the edits)"
puts $report "cells moved        [dict get $changes moved]"
puts $report "cells resized      [dict get $changes resized]"
puts $report "nets rerouted      $rerouted over all rounds ([dict get $changes new_nets] new)"
puts $report "router violations  $violations"
puts $report "fillers            $filler_count before"
puts $report "slack $slack_before"
puts $report "slack $slack_after"
close $report
