# ==============================================================================
# cts_repair.tcl : macro clocks on the register tree, timing repair
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc cell_net { inst output } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] == $output && [$iterm isInputSignal] != $output } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------
# The nets below a clock root through buffers and an even number of
# inverters, and through no clock gate, carry the free-running clock.
# A net among them that reaches register clock pins is a leaf.
proc tree_nets { root } {
  set nets {}
  set pending [list [list $root 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $master -> kind] } {
        set output [cell_net $inst 1]
        if { $output != "NULL" } {
          lappend pending [list $output [expr {$inverted ^ ($kind eq "INV")}]]
        }
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master] } {
        set leaf 1
      }
    }
    if { !$inverted && $net != $root } {
      dict set nets $net $leaf
    }
  }
  return $nets
}

proc distance_to_net { net x y } {
  set nearest 1e18
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { $found } {
      set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  return $nearest
}

# ------------------------------------------------------------------------------
# Macro clock buffers
# ------------------------------------------------------------------------------
# A macro's clock pin lies 42 um up its channel and loads 25 fF, so a leaf
# net that took it would clock its own registers late, and the macro later
# still. Each macro gets a buffer of its own at the channel mouth. It first
# hangs on the net that feeds the leaf buffer nearest the mouth.
set band_ly 1e18
set band_uy -1e18
foreach row [$block getRows] {
  set box [$row getBBox]
  set band_ly [expr {min($band_ly, [$box yMin])}]
  set band_uy [expr {max($band_uy, [$box yMax])}]
}
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set buffer_height [$buffer_master getHeight]
set reach [expr {$::env(MACRO_CLOCK_REACH) * $dbu}]

set macro_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set root [$block findNet $net_name]
  if { ![info exists tree($net_name)] } {
    set tree($net_name) [tree_nets $root]
  }
  set iterm [[$block findInst $inst_name] findITerm $::env(MACRO_CLOCK_PIN)]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set mouth_y [expr {min(max($pin_y, $band_ly), $band_uy - $buffer_height)}]

  set nearest "NULL"
  set nearest_distance 1e18
  dict for {net leaf} $tree($net_name) {
    if { !$leaf } {
      continue
    }
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $mouth_y)}]
    if { $distance < $nearest_distance } {
      set nearest [[net_driver $net] getInst]
      set nearest_distance $distance
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 951 "clock net $net_name has no register leaves"
  }
  set first [cell_net $nearest 0]

  # The feeds that a buffer may take: tree nets within reach of the
  # mouth, and every net on the way up from the first feed to the root.
  set feeds [list $first]
  dict for {net leaf} $tree($net_name) {
    if { $net != $first && [distance_to_net $net $pin_x $mouth_y] <= $reach } {
      lappend feeds $net
    }
  }
  set net $first
  while { $net != $root } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set net [cell_net [$driver getInst] 0]
    if { [lsearch -exact $feeds $net] < 0 } {
      lappend feeds $net
    }
  }

  set suffix [string map {. _} $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$suffix"]
  set net [odb::dbNet_create $block "clknet_macro_$suffix"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $first
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $mouth_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $inst_name $buffer $feeds]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------
# Port delays count from the registers' mean clock arrival, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock arrival
# ------------------------------------------------------------------------------
# The macros are clocked MACRO_CLOCK_LATE percent of the registers' mean
# latency after that mean at the slow corner. The fast corner is left to
# follow, because the channel wire does not speed up with the cells, and
# no feed meets both aims. Feeds are ranked by the arrival that they
# promise, with the time of the buffer and the wire measured on the first.
# Each round tries the next feed for every macro still off by more than
# MACRO_CLOCK_TOLERANCE ps, and each macro keeps the best feed it tried.
proc mean_register_arrival { clock property } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [get_property [get_property $pin instance] is_macro] } {
      continue
    }
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc driver_pin { net } {
  set iterm [net_driver $net]
  if { $iterm != "NULL" } {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

proc macro_clock_error { entry } {
  lassign $entry inst_name buffer late
  set pin [get_pins "$inst_name/$::env(MACRO_CLOCK_PIN)"]
  return [expr {abs([get_property $pin arrival_max_rise] - $late)}]
}

proc feed_buffer { buffer feed } {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
}

set share [expr {1.0 + $::env(MACRO_CLOCK_LATE) / 100.0}]
set pending {}
foreach entry $macro_buffers {
  lassign $entry inst_name buffer feeds
  set pin [get_pins "$inst_name/$::env(MACRO_CLOCK_PIN)"]
  set clock [lindex [get_property $pin clocks] 0]
  set name [get_property $clock name]
  if { ![info exists target_late($name)] } {
    set target_late($name) [expr {$share * [mean_register_arrival $clock arrival_max_rise]}]
    set target_early($name) [expr {$share * [mean_register_arrival $clock arrival_min_rise]}]
  }
  set first [driver_pin [lindex $feeds 0]]
  set delay_late [expr {[get_property $pin arrival_max_rise] - [get_property $first arrival_max_rise]}]
  set ranked {}
  foreach feed $feeds {
    set source [driver_pin $feed]
    set late [expr {[get_property $source arrival_max_rise] + $delay_late - $target_late($name)}]
    lappend ranked [list [expr {abs($late)}] $feed]
  }
  set ranked [lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }]
  set record [list $inst_name $buffer $target_late($name)]
  set best([lindex $entry 0]) [list [lindex $feeds 0] [macro_clock_error $record]]
  lappend pending [list $record $ranked]
}

for { set round 0 } { $round < $::env(MACRO_CLOCK_ROUNDS) && [llength $pending] > 0 } { incr round } {
  set tried {}
  foreach item $pending {
    lassign $item record ranked
    if { [llength $ranked] == 0 } {
      continue
    }
    set ranked [lassign $ranked feed]
    feed_buffer [lindex $record 1] $feed
    lappend tried [list $record $ranked $feed]
  }
  estimate_parasitics -placement
  set pending {}
  foreach item $tried {
    lassign $item record ranked feed
    set error [macro_clock_error $record]
    set inst_name [lindex $record 0]
    if { $error < [lindex $best($inst_name) 1] } {
      set best($inst_name) [list $feed $error]
    }
    if { [lindex $best($inst_name) 1] > $::env(MACRO_CLOCK_TOLERANCE) } {
      lappend pending [list $record $ranked]
    }
  }
}

foreach entry $macro_buffers {
  lassign $entry inst_name buffer
  feed_buffer $buffer [lindex $best($inst_name) 0]
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry inst_name buffer
  set pin [get_pins "$inst_name/$::env(MACRO_CLOCK_PIN)"]
  set clock [lindex [get_property $pin clocks] 0]
  set name [get_property $clock name]
  puts [format "cts: %s clock from %s, %+.1f ps late and %+.1f ps early off the aim" $inst_name \
    [[lindex $best($inst_name) 0] getName] \
    [expr {[get_property $pin arrival_max_rise] - $target_late($name)}] \
    [expr {[get_property $pin arrival_min_rise] - $target_early($name)}]]
}

# ------------------------------------------------------------------------------
# Clock gates with short enables
# ------------------------------------------------------------------------------
# The tree builder clocks a gate early by the depth of the subtree below
# it, so an enable from a port (sfd_ready) misses the gate's setup. A gate
# whose enable has less than CLOCK_GATE_ENABLE_MARGIN ps of setup slack at
# SS, and whose output drives one buffer, trades places with that buffer:
# the buffer's delay then comes before the gate, which is clocked that much
# later, and the registers keep about their arrival. The gate becomes
# CLOCK_GATE_DRIVER to drive the buffer's load.
set gate_driver [[ord::get_db] findMaster $::env(CLOCK_GATE_DRIVER)]
set reordered 0
foreach inst [$block getInsts] {
  if { ![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set slack [get_property [get_pins $name/$::env(CLOCK_GATE_ENABLE)] slack_max]
  if { $slack >= $::env(CLOCK_GATE_ENABLE_MARGIN) } {
    continue
  }
  set clock_input [$inst findITerm $::env(CLOCK_GATE_CLOCK)]
  set output [$inst findITerm $::env(CLOCK_GATE_OUTPUT)]
  set gated [$output getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set feed [$clock_input getNet]
  set leaf [cell_net $buffer 1]
  set buffer_input [$buffer findITerm A]
  set buffer_output [$buffer findITerm Y]
  $buffer_input disconnect
  $buffer_output disconnect
  $clock_input disconnect
  $output disconnect
  $buffer_input connect $feed
  $buffer_output connect $gated
  $clock_input connect $gated
  $output connect $leaf
  $inst swapMaster $gate_driver
  incr reordered
  puts [format "cts: %s behind %s, enable slack %.1f ps" $name [$buffer getName] $slack]
}
if { $reordered > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $reordered clock gates placed behind their buffer"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# The functional constraints hold the scan enable at 0, and the timer then
# leaves the slew of its tree unchecked, which sign-off does check. The
# clock gate copies added loads to it. The case analysis is lifted for the
# rest of the flow, so that this repair and the later ones see the tree.
# Scan paths stay timed as before, since SI has its checks in either mode.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design_helper

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup first, then hold. The macro inputs need 50 ps of hold, and their
# delay cells go to the soft keep-outs at the channel mouths. A hold cell
# on a macro input also delays the bank's write select, so the hold margin
# here is CTS_HOLD_MARGIN, below the placement's.
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
