# ==============================================================================
# eco_procs.tcl : edits, placement, clock and scan of an ECO
# ==============================================================================

set ::eco_cells {}
set ::eco_taps [dict create]
set ::eco_tap_cells [dict create]
set ::eco_registers {}
set ::eco_freed_nets {}
set ::eco_renamed [dict create]

# ------------------------------------------------------------------------------
# Lookups that fail on a missing object
# ------------------------------------------------------------------------------
proc eco_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 960 "ECO: no cell $name"
  }
  return $master
}

proc eco_instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 961 "ECO: no instance $name"
  }
  return $inst
}

proc eco_iterm { inst_name pin } {
  set iterm [[eco_instance $inst_name] findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 962 "ECO: no pin $inst_name/$pin"
  }
  return $iterm
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc eco_signal_iterms { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# ------------------------------------------------------------------------------
# Edits, called by the generated script
# ------------------------------------------------------------------------------
# Instance names as the database holds those of the closed design, with
# escaped brackets; a plain bracket makes a name that the DEF, the netlist
# and an extraction read as another instance.
proc eco_db_name { name } {
  if { [string first "\\\[" $name] >= 0 } {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_cell { name master } {
  set name [eco_db_name $name]
  set block [ord::get_db_block]
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 963 "ECO: instance $name exists already"
  }
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  lappend ::eco_cells $inst
  return $inst
}

proc eco_net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 964 "ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Net by name, for edits that name the nets they read and make
proc eco_named { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [eco_db_name $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 982 "ECO: no net $name"
  }
  return $net
}

proc eco_connect { inst_name pin net } {
  set iterm [eco_iterm $inst_name $pin]
  if { [$iterm getNet] != "NULL" } {
    utl::error FLW 965 "ECO: pin $inst_name/$pin is connected already"
  }
  $iterm connect $net
}

# Output net of a register, macro or gate of the closed design. The new
# loads hang on a buffer of their own (a tap) at the driver, so that the
# paths of the closed design keep their load.
proc eco_output { inst_name pin } {
  set iterm [eco_iterm $inst_name $pin]
  if { ![$iterm isOutputSignal] } {
    utl::error FLW 966 "ECO: $inst_name/$pin is no output"
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [eco_net "$::env(ECO_CELL_PREFIX)[string map {/ _} $inst_name]_$pin"]
    $iterm connect $net
  }
  set key [$net getName]
  if { ![dict exists $::eco_taps $key] } {
    set name "$::env(ECO_CELL_PREFIX)tap_[dict size $::eco_taps]"
    set tap [eco_cell $name $::env(ECO_TAP_CELL)]
    dict set ::eco_tap_cells $tap 1
    set tap_net [eco_net "${name}_net"]
    foreach tap_pin [eco_signal_iterms $tap] {
      $tap_pin connect [expr {[$tap_pin isOutputSignal] ? $tap_net : $net}]
    }
    dict set ::eco_taps $key $tap_net
  }
  return [dict get $::eco_taps $key]
}

# A tap with no more than ECO_TAP_DIRECT loads gives them to the net that
# it reads, since its own delay costs the new path more than the few pins
# cost the paths of the closed design. Taps of drivers below unit strength
# (xp cells) and of adders stay: three extra pins on such an inverter gave
# a routed slew of 370 ps, and two on a full adder's sum 520 ps.
proc eco_direct_taps { } {
  set joined 0
  foreach tap [dict keys $::eco_tap_cells] {
    set input "NULL"
    set output "NULL"
    foreach iterm [eco_signal_iterms $tap] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      } else {
        set input [$iterm getNet]
      }
    }
    if { $output == "NULL" || $input == "NULL" || [eco_loads $output] > $::env(ECO_TAP_DIRECT) } {
      continue
    }
    set driver [eco_driver $input]
    if { $driver == "NULL" || [regexp {xp[0-9]+_|^(FA|HA)} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    dict unset ::eco_taps [$input getName]
    dict unset ::eco_tap_cells $tap
    set index [lsearch -exact $::eco_cells $tap]
    set ::eco_cells [lreplace $::eco_cells $index $index]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $output
    incr joined
  }
  return $joined
}

# Net of an input port, behind the port's own buffer where it has one
proc eco_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 967 "ECO: no input port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 } {
    set inst [[lindex $iterms 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      foreach iterm [eco_signal_iterms $inst] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc eco_reconnect { inst_name pin net } {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    lappend ::eco_freed_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# Every load of a net of the closed design moves to a new driver. The old
# driver is swept with the logic that only it read.
proc eco_move_loads { name net } {
  set old [[ord::get_db_block] findNet $name]
  if { $old == "NULL" } {
    utl::error FLW 979 "ECO: no net $name"
  }
  if { [llength [$old getBTerms]] > 0 } {
    utl::error FLW 980 "ECO: net $name drives a port"
  }
  foreach iterm [$old getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  lappend ::eco_freed_nets $name
}

# Copies that the tree step made of a clock gate. Their names were made
# from the gate's name with its brackets escaped, so the escapes are
# dropped before the names are compared.
proc eco_gate_copies { name } {
  if { ![info exists ::eco_gate_copies] } {
    set ::eco_gate_copies [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp {^(.*)_copy\d+$} [$inst getName] -> original] } {
        dict lappend ::eco_gate_copies [string map {\\ {}} $original] $inst
      }
    }
  }
  set key [string map {\\ {}} $name]
  if { [dict exists $::eco_gate_copies $key] } {
    return [dict get $::eco_gate_copies $key]
  }
  return {}
}

# A clock gate and every copy of it
proc eco_reconnect_gate { name pin net } {
  eco_reconnect $name $pin $net
  foreach copy [eco_gate_copies $name] {
    set iterm [$copy findITerm $pin]
    lappend ::eco_freed_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
}

# A register that synthesis of the patched RTL named after another flop
# type takes that name, so that equivalence pairs it by name.
proc eco_rename { old new } {
  set inst [eco_instance $old]
  set new [eco_db_name $new]
  if { [[ord::get_db_block] findInst $new] != "NULL" } {
    utl::error FLW 977 "ECO: instance $new exists already"
  }
  $inst rename $new
  dict set ::eco_renamed $old $new
}

proc eco_register { name master clock } {
  set inst [eco_cell $name $master]
  lappend ::eco_registers [list $inst $clock]
  return $inst
}

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------
# From each net that lost a load, cells whose outputs drive nothing are
# removed, and then the cells before them. Registers, clock gates and
# macros stay.
proc eco_sweep { } {
  set block [ord::get_db_block]
  set pending $::eco_freed_nets
  set removed 0
  while { [llength $pending] > 0 } {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if { $net == "NULL" || [eco_loads $net] > 0 } {
      continue
    }
    set driver [eco_driver $net]
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] } {
      continue
    }
    set busy 0
    set inputs {}
    set outputs {}
    foreach iterm [eco_signal_iterms $inst] {
      set pin_net [$iterm getNet]
      if { $pin_net == "NULL" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        lappend outputs $pin_net
        if { [eco_loads $pin_net] > 0 } {
          set busy 1
        }
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    if { $busy } {
      continue
    }
    set index [lsearch -exact $::eco_cells $inst]
    if { $index >= 0 } {
      set ::eco_cells [lreplace $::eco_cells $index $index]
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
        odb::dbNet_destroy $output
      }
    }
    lappend pending {*}$inputs
    incr removed
  }
  return $removed
}

# ------------------------------------------------------------------------------
# Placement by query
# ------------------------------------------------------------------------------
# A new cell stands at the mean of its anchors: for a net that it drives,
# the loads' centre, and for a net that it reads, the driver. A tap stands
# at its driver alone, so that the net of the closed design gains little
# wire. Cells whose neighbours are all new follow in later passes.
proc eco_pin_xy { iterm } {
  set inst [$iterm getInst]
  if { [$inst getPlacementStatus] eq "NONE" } {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

proc eco_anchor { inst iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    return {}
  }
  set points {}
  if { [$iterm isOutputSignal] } {
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend points {*}[list [eco_pin_xy $other]]
      }
    }
  } else {
    set driver [eco_driver $net]
    if { $driver != "NULL" } {
      lappend points {*}[list [eco_pin_xy $driver]]
    }
  }
  set points [lsearch -all -inline -not -exact $points {}]
  if { [llength $points] == 0 } {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# True for a cell whose output drives only pins of the closed design, such
# as the gate in front of a slot clock gate. It stands at those pins, and
# its inputs come to it, so that the pin's own short path stays short.
proc eco_feeds_closed_design { inst } {
  set loads 0
  foreach iterm [eco_signal_iterms $inst] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if { [$other getInst] == $inst } {
        continue
      }
      if { [string match $::env(ECO_CELL_PREFIX)* [[$other getInst] getName]] } {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc eco_place_cells { cells passes } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  for { set pass 0 } { $pass < $passes } { incr pass } {
    set moved 0
    foreach inst $cells {
      set anchors {}
      set tap [dict exists $::eco_tap_cells $inst]
      set at_loads [eco_feeds_closed_design $inst]
      foreach iterm [eco_signal_iterms $inst] {
        if { $tap && [$iterm isOutputSignal] } {
          continue
        }
        if { $at_loads && ![$iterm isOutputSignal] } {
          continue
        }
        set anchor [eco_anchor $inst $iterm]
        if { $anchor ne {} } {
          lappend anchors $anchor
        }
      }
      if { [llength $anchors] == 0 } {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach anchor $anchors {
        set sum_x [expr {$sum_x + [lindex $anchor 0]}]
        set sum_y [expr {$sum_y + [lindex $anchor 1]}]
      }
      set x [expr {int($sum_x / [llength $anchors])}]
      set y [expr {int($sum_y / [llength $anchors])}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  set unplaced 0
  foreach inst $cells {
    if { [$inst getPlacementStatus] eq "NONE" } {
      $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
      $inst setPlacementStatus PLACED
      incr unplaced
    }
  }
  if { $unplaced > 0 } {
    utl::warn FLW 968 "ECO: $unplaced new cells had no placed neighbour and start at the core centre"
  }
}

# Column relief
# New cells that the spread left around the control column go just past
# the edge of the band that the floorplan check measures (the column and
# 10 um each side), nearest the edge first, until the standard cells there
# fill no more than ECO_COLUMN_DENSITY of it.
proc eco_column_relief { cells } {
  global floor
  source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl
  floor_geometry
  set block [ord::get_db_block]
  set dbu $floor(dbu)
  set box_lx [expr {int(($floor(column_lx) - 10.0) * $dbu)}]
  set box_ux [expr {int(($floor(column_ux) + 10.0) * $dbu)}]
  set band [expr {($floor(core_uy) - $floor(core_ly) - 2 * $floor(macro_height)) * $dbu}]
  set budget [expr {$::env(ECO_COLUMN_DENSITY) * ($box_ux - $box_lx) * $band}]

  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    if { [$inst getPlacementStatus] eq "NONE" } {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if { $centre >= $box_lx && $centre <= $box_ux } {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  set inside {}
  foreach inst $cells {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if { $centre >= $box_lx && $centre <= $box_ux } {
      lappend inside [list [expr {min($centre - $box_lx, $box_ux - $centre)}] $inst]
    }
  }
  set margin [expr {int(0.5 * $dbu)}]
  set moved 0
  foreach entry [lsort -real -index 0 $inside] {
    if { $area <= $budget } {
      break
    }
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if { $centre - $box_lx < $box_ux - $centre } {
      set x [expr {$box_lx - [$master getWidth] - $margin}]
    } else {
      set x [expr {$box_ux + $margin}]
    }
    $inst setLocation $x [$box yMin]
    set area [expr {$area - double([$master getWidth]) * [$master getHeight]}]
    incr moved
  }
  set density [expr {100.0 * $area / (($box_ux - $box_lx) * $band)}]
  puts [format "eco: %d new cells moved out of the column band, density there %.1f%%" $moved $density]
  return $moved
}

# Legalization that moves only the given cells. The others are fixed
# around it and set PLACED again after it. Locked cells were still moved by
# a site or a few to make room for repair's buffers (647 in a trial).
proc eco_legalize { movable } {
  set locked {}
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst] } {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# Nets below a root through buffers and an even number of inverters, and
# through no clock gate, that reach register clock pins.
proc eco_leaf_nets { root } {
  set leaves {}
  set pending [list [list $root 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $master -> kind] } {
        foreach output [eco_signal_iterms $inst] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
          }
        }
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master] } {
        set leaf 1
      }
    }
    if { !$inverted && $leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco_clock_roots { clock } {
  lassign $clock kind name
  if { $kind eq "port" } {
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      utl::error FLW 969 "ECO: no clock port $name"
    }
    return [list [$bterm getNet]]
  }
  set roots {}
  foreach gate [list [eco_instance $name] {*}[eco_gate_copies $name]] {
    set net [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]
    if { $net != "NULL" } {
      lappend roots $net
    }
  }
  return $roots
}

# Each new register joins the leaf net of its clock or clock gate whose
# driver stands nearest. Where more than ECO_CLOCK_LEAF_JOIN would join
# one leaf, they hang on buffers of the leaf's kind below it instead, one
# for each group of up to ECO_CLOCK_LEAF_LOADS at the group's centre. The
# leaf then keeps its latency and slew, and the new registers, which end
# late allocation paths and start short compare paths, get their clock a
# stage later.
set ::eco_clock_leaves 0

# The buffer or inverter that drives a clock net, and the net at its input
proc eco_clock_stage { net } {
  set driver [eco_driver $net]
  if { $driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
    return {}
  }
  foreach iterm [eco_signal_iterms [$driver getInst]] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [list [$driver getInst] [$iterm getNet]]
    }
  }
  return {}
}

# A copy of a clock buffer on the given input net, at the centre of the
# given instances, with a new net at its output
proc eco_clock_copy { buffer input insts } {
  set name "$::env(ECO_CELL_PREFIX)clock_leaf_[incr ::eco_clock_leaves]"
  set copy [odb::dbInst_create [ord::get_db_block] [$buffer getMaster] $name]
  set output [eco_net "${name}_net"]
  $output setSigType CLOCK
  foreach iterm [eco_signal_iterms $copy] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $copy setLocation [expr {int($sum_x / [llength $insts])}] [expr {int($sum_y / [llength $insts])}]
  $copy setPlacementStatus PLACED
  lappend ::eco_cells $copy
  return [list $copy $output]
}

proc eco_clock_registers { } {
  set leaves [dict create]
  set groups [dict create]
  foreach entry $::eco_registers {
    lassign $entry inst clock
    if { ![dict exists $leaves $clock] } {
      set nets {}
      foreach root [eco_clock_roots $clock] {
        lappend nets {*}[eco_leaf_nets $root]
      }
      if { [llength $nets] == 0 } {
        utl::error FLW 970 "ECO: clock '$clock' has no leaf net"
      }
      dict set leaves $clock $nets
    }
    lassign [$inst getLocation] x y
    set nearest "NULL"
    set best 1e18
    foreach net [dict get $leaves $clock] {
      set driver [eco_driver $net]
      if { $driver == "NULL" } {
        set point [list $x $y]
      } else {
        set point [eco_pin_xy $driver]
      }
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if { $distance < $best } {
        set best $distance
        set nearest $net
      }
    }
    dict lappend groups $nearest $inst
  }

  # Leaves that take few new registers take them directly. The others get
  # a buffer of their own kind for each group of new registers.
  dict for {net insts} $groups {
    set stage [eco_clock_stage $net]
    if { [llength $insts] <= $::env(ECO_CLOCK_LEAF_JOIN) || [llength $stage] == 0 } {
      foreach inst $insts {
        eco_connect_clock $inst $net
      }
      continue
    }
    set buffer [lindex $stage 0]
    set ordered [lsort -command eco_compare_xy $insts]
    set count [expr {int(ceil([llength $ordered] / double($::env(ECO_CLOCK_LEAF_LOADS))))}]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for { set first 0 } { $first < [llength $ordered] } { incr first $size } {
      set group [lrange $ordered $first [expr {$first + $size - 1}]]
      lassign [eco_clock_copy $buffer $net $group] - output
      foreach inst $group {
        eco_connect_clock $inst $output
      }
    }
  }
  puts "eco: [dict size $groups] clock leaves joined, $::eco_clock_leaves clock buffers copied"
}

proc eco_compare_xy { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  if { $ax != $bx } {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}]
}

proc eco_connect_clock { inst net } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      $iterm connect $net
    }
  }
}

# ------------------------------------------------------------------------------
# Sizes, thresholds and fanout trees of new cells
# ------------------------------------------------------------------------------
# Repair may not size flip-flops (they are dont_use for it), so new
# registers take ECO_REGISTER_CELL here. New logic takes the low threshold
# where the cell exists in it, since it sits on paths that the closed design
# had tuned without it.
proc eco_strengthen { } {
  set registers 0
  set swapped 0
  foreach entry $::eco_registers {
    set inst [lindex $entry 0]
    $inst swapMaster [eco_master $::env(ECO_REGISTER_CELL)]
    incr registers
  }
  set flavour $::env(ECO_LOGIC_VT)
  foreach inst $::eco_cells {
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF|ICG)} $master] || [dict exists $::eco_tap_cells $inst] } {
      continue
    }
    if { [regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] && $vt ne $flavour } {
      set other [[ord::get_db] findMaster $stem$flavour]
      if { $other != "NULL" } {
        $inst swapMaster $other
        incr swapped
      }
    }
  }
  puts "eco: $registers new registers sized to $::env(ECO_REGISTER_CELL), $swapped cells to $flavour"
}

# A new net whose loads lie far apart (the block signal of a slot, read in
# every slice) gets one strong buffer at its driver for the far loads, and
# behind it a buffer at each group of two or more of them. Loads near the
# driver stay on it. Groups are cut along x, where the slices lie side by
# side.
proc eco_fanout_trees { } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_TREE_REACH) * $dbu}]
  set prefix "$::env(ECO_CELL_PREFIX)tree_"
  set trees 0
  set nets {}
  foreach inst $::eco_cells {
    foreach iterm [eco_signal_iterms $inst] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set driver [eco_driver $net]
    if { $driver == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    lassign [eco_pin_xy $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set point [eco_pin_xy $iterm]
      if { $point eq {} } {
        continue
      }
      lassign $point x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
        lappend far [list $x $y [eco_pin_name $iterm]]
      }
    }
    if { [llength $far] < 2 } {
      continue
    }

    set pins {}
    foreach load $far {
      lappend pins [eco_sta_pin [lindex $load 2]]
    }
    set name "$prefix[incr ::eco_tree_cells]"
    insert_buffer -buffer_cell $::env(ECO_TREE_ROOT_CELL) -load_pins $pins \
      -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
      -buffer_name $name -net_name "${name}_net"

    set groups {}
    set group {}
    set last_x {}
    foreach load [lsort -real -index 0 $far] {
      if { $last_x ne {} && [lindex $load 0] - $last_x > $reach } {
        lappend groups $group
        set group {}
      }
      lappend group $load
      set last_x [lindex $load 0]
    }
    lappend groups $group
    foreach group $groups {
      if { [llength $group] < 2 } {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
        lappend pins [eco_sta_pin [lindex $load 2]]
      }
      set x [expr {$sum_x / [llength $group] / $dbu}]
      set y [expr {$sum_y / [llength $group] / $dbu}]
      set name "$prefix[incr ::eco_tree_cells]"
      insert_buffer -buffer_cell $::env(ECO_TREE_LEAF_CELL) -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name "${name}_net"
    }
    incr trees
  }

  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $prefix* [$inst getName]] } {
      lappend ::eco_cells $inst
      incr buffers
    }
  }
  puts "eco: $trees fanout trees, $buffers buffers"
}

proc eco_sta_pin { name } {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] != 1 } {
    set pin [get_pins -quiet $name]
  }
  if { [llength $pin] != 1 } {
    utl::error FLW 978 "ECO: no timing pin $name"
  }
  return $pin
}

proc eco_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
proc eco_read_chains { path } {
  set chains {}
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length] } {
      lappend chains [list $index $clock {}]
    } elseif { [string trim $line] ne "" } {
      set flop [string trim $line]
      set key [string map {\\ {}} $flop]
      if { [dict exists $::eco_renamed $key] } {
        set flop [dict get $::eco_renamed $key]
      }
      lset chains end 2 [concat [lindex $chains end 2] [list $flop]]
    }
  }
  close $handle
  return $chains
}

proc eco_write_chains { path chains } {
  set handle [open $path w]
  foreach chain $chains {
    lassign $chain index clock flops
    puts $handle "chain $index clock $clock length [llength $flops]"
    foreach flop $flops {
      puts $handle "  $flop"
    }
  }
  close $handle
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc eco_clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set next "NULL"
      foreach input [eco_signal_iterms $inst] {
        if { [$input isInputSignal] } {
          set next [$input getNet]
        }
      }
      set net $next
    }
  }
  return ""
}

# Flop whose QN reaches a net through buffers and inverters
proc eco_source_flop { net } {
  while { $net != "NULL" } {
    set driver [eco_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set next "NULL"
    foreach input [eco_signal_iterms $inst] {
      if { [$input isInputSignal] } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Each new register goes into a chain of its clock, after the nearest flop
# that is neither a chain's last nor a synchronizer stage, nor followed by
# one. A chain takes new flops up to the longest chain of its clock plus its
# share of them, so lengths stay balanced.
proc eco_stitch { chains } {
  set block [ord::get_db_block]
  set domain_new [dict create]
  foreach entry $::eco_registers {
    set inst [lindex $entry 0]
    set port [eco_clock_port [$inst findITerm CLK]]
    if { $port eq "" } {
      utl::error FLW 971 "ECO: [$inst getName] has no clock port"
    }
    dict lappend domain_new $port $inst
  }

  dict for {port registers} $domain_new {
    set members {}
    set longest 0
    for { set index 0 } { $index < [llength $chains] } { incr index } {
      if { [lindex $chains $index 1] eq $port } {
        lappend members $index
        set longest [expr {max($longest, [llength [lindex $chains $index 2]])}]
      }
    }
    if { [llength $members] == 0 } {
      utl::error FLW 972 "ECO: no scan chain on clock $port"
    }
    set cap [expr {$longest + int(ceil([llength $registers] / double([llength $members])))}]

    foreach inst $registers {
      lassign [$inst getLocation] x y
      set best 1e18
      set place {}
      foreach index $members {
        set flops [lindex $chains $index 2]
        if { [llength $flops] >= $cap } {
          continue
        }
        for { set position 0 } { $position < [llength $flops] - 1 } { incr position } {
          set flop [lindex $flops $position]
          set next [lindex $flops [expr {$position + 1}]]
          if { [string match *u_sync* $flop] || [string match *u_sync* $next] } {
            continue
          }
          lassign [[$block findInst $flop] getLocation] flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if { $distance < $best } {
            set best $distance
            set place [list $index $position]
          }
        }
      }
      if { $place eq {} } {
        utl::error FLW 973 "ECO: no chain position for [$inst getName]"
      }
      lassign $place index position
      set flops [lindex $chains $index 2]
      set flop [lindex $flops $position]
      set next [lindex $flops [expr {$position + 1}]]

      set next_si [eco_iterm $next SI]
      set shift_net [$next_si getNet]
      if { $shift_net == "NULL" || [eco_source_flop $shift_net] ne $flop } {
        utl::error FLW 974 "ECO: $next does not follow $flop in the layout, as the chain list says"
      }
      set output [$inst findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [eco_net "$::env(ECO_CELL_PREFIX)[$inst getName]_QN"]
      }
      $next_si disconnect
      $next_si connect [$output getNet]
      [$inst findITerm SI] connect $shift_net
      [$inst findITerm SE] connect [[eco_iterm $flop SE] getNet]
      lset chains $index 2 [linsert $flops [expr {$position + 1}] [$inst getName]]
    }
  }
  return $chains
}

# ------------------------------------------------------------------------------
# Change record
# ------------------------------------------------------------------------------
proc eco_snapshot { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Cells added, removed, moved and resized since a snapshot, and the nets
# whose pins changed or moved
proc eco_changes { before } {
  set block [ord::get_db_block]
  lassign $before cells_before nets_before
  lassign [eco_snapshot] cells_after nets_after
  set counts [dict create added 0 removed 0 moved 0 resized 0 new_nets 0]
  set touched [dict create]
  dict for {name record} $cells_after {
    if { ![dict exists $cells_before $name] } {
      dict incr counts added
      dict set touched $name 1
      continue
    }
    set old [dict get $cells_before $name]
    if { [lindex $old 0] ne [lindex $record 0] } {
      dict incr counts resized
      dict set touched $name 1
    }
    if { [lrange $old 1 end] ne [lrange $record 1 end] } {
      dict incr counts moved
      dict set touched $name 1
    }
  }
  dict for {name record} $cells_before {
    if { ![dict exists $cells_after $name] } {
      dict incr counts removed
    }
  }
  set nets {}
  dict for {name pins} $nets_after {
    if { ![dict exists $nets_before $name] } {
      dict incr counts new_nets
      lappend nets $name
    } elseif { [dict get $nets_before $name] ne $pins } {
      lappend nets $name
    } else {
      foreach pin $pins {
        if { [dict exists $touched [file dirname $pin]] } {
          lappend nets $name
          break
        }
      }
    }
  }
  dict set counts nets $nets
  return $counts
}

# Loads of the closed design (not in keep) that repair moved onto a net of
# its own go back to the net that they read before it, and buffers left
# without loads are removed. Returns the number of loads moved back.
proc eco_restore_loads { before keep } {
  set block [ord::get_db_block]
  lassign $before cells_before nets_before
  set moved 0
  set emptied {}
  dict for {name pins} $nets_before {
    set old [$block findNet $name]
    if { $old == "NULL" } {
      continue
    }
    set now [dict create]
    foreach iterm [$old getITerms] {
      dict set now "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    if { [dict size $now] == [llength $pins] } {
      continue
    }
    foreach pin $pins {
      if { [dict exists $now $pin] } {
        continue
      }
      set inst_name [file dirname $pin]
      if { [dict exists $keep $inst_name] || ![dict exists $cells_before $inst_name] } {
        continue
      }
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" } {
        continue
      }
      set iterm [$inst findITerm [file tail $pin]]
      if { $iterm == "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend emptied [$net getName]
        $iterm disconnect
      }
      $iterm connect $old
      $inst setDoNotTouch $held
      incr moved
    }
  }
  set ::eco_freed_nets $emptied
  eco_sweep
  return $moved
}

# Detailed route of the nets without wires. A pin without an access point
# (DRT-1231) can stop the router on a net that the change did not touch;
# that net's wires are destroyed and the route runs again. Returns the
# number of violations left.
proc eco_route { report } {
  set block [ord::get_db_block]
  set route_args [list -output_drc $report -or_seed $::env(OR_SEED) -verbose 1]
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne "" } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for { set round 1 } { 1 } { incr round } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    set nets [regexp -all -inline {net \S+} $message]
    if { $round >= $::env(ECO_ROUTE_ROUNDS) || ![string match *DRT-1231* $message] || [llength $nets] == 0 } {
      utl::error FLW 975 "ECO: detailed route failed: $message"
    }
    global_route -start_incremental
    foreach entry $nets {
      set net [$block findNet [lindex $entry 1]]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  set violations [eco_count_violations $report]

  # A call that ends with violations left may be continued from its wires
  # (DRT-9984), while the count still falls.
  for { set call 2 } { $violations > 0 && $call <= $::env(ECO_ROUTE_CALLS) } { incr call } {
    detailed_route {*}$route_args
    set count [eco_count_violations $report]
    puts "eco: route call $call leaves $count violations"
    if { $count >= $violations } {
      set violations $count
      break
    }
    set violations $count
  }

  # Violations that further calls do not clear: the signal nets that the
  # report names lose their wires and are routed again, up to
  # ECO_ROUTE_ROUNDS times, in each round with the nets of the cells within
  # one more micrometre of the violations, so that the router has room.
  for { set again 1 } { $violations > 0 && $again <= $::env(ECO_ROUTE_ROUNDS) } { incr again } {
    set nets [eco_report_nets $report [expr { $again - 1 }]]
    if { [llength $nets] == 0 } {
      break
    }
    global_route -start_incremental
    foreach net $nets {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    set violations [eco_count_violations $report]
    puts "eco: [llength $nets] nets of the violations routed again, $violations violations left"
  }
  return $violations
}

# The signal nets that a router report names, and those of the cells
# within reach (um) of its violations
proc eco_report_nets { report { reach 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set handle [open $report r]
  set text [read $handle]
  close $handle
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
  if { $reach > 0 } {
    set boxes {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend boxes [lmap v [list [expr { $x1 - $reach }] [expr { $y1 - $reach }] \
        [expr { $x2 + $reach }] [expr { $y2 + $reach }]] { expr { round($v * $dbu) } }]
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if { [$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2 } {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
  }
  return [dict values $nets]
}

proc eco_count_violations { report } {
  set violations 0
  if { [file exists $report] } {
    set handle [open $report r]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  return $violations
}
