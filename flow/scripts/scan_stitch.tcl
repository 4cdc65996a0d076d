# ==============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------
# With all pins fixed the stock step skips this placement, so it is made here.
# It only orders the chains; the timed placement that follows starts afresh.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return "NULL"
}

# Port that clocks a pin, through buffers, inverters and clock gates.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if { $input == "NULL" } {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# Flop whose QN reaches this net through buffers and inverters.
proc source_flop { net } {
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return $inst
    }
    set input [single_input $inst]
    if { $input == "NULL" } {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# ------------------------------------------------------------------------------
# Scan flops by clock, synchronizers kept in stage order
# ------------------------------------------------------------------------------
# A synchronizer's stages stay together and in order, first stage first, so
# no chain can end on a first stage.
set flops {}
set units {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

array set sync_group {}
foreach inst $flops {
  if { [regexp {^(.*u_sync[^.]*)\.} [$inst getName] -> group] } {
    lappend sync_group($group) $inst
  } else {
    lappend units [list $inst]
  }
}
foreach group [lsort [array names sync_group]] {
  set members $sync_group($group)
  set first {}
  foreach inst $members {
    if { [lsearch -exact $members [source_flop [[$inst findITerm D] getNet]]] < 0 } {
      lappend first $inst
    }
  }
  set ordered {}
  foreach start $first {
    set stage $start
    while { $stage != "NULL" && [lsearch -exact $ordered $stage] < 0 } {
      lappend ordered $stage
      set next "NULL"
      foreach inst $members {
        if { [source_flop [[$inst findITerm D] getNet]] == $stage } {
          set next $inst
        }
      }
      set stage $next
    }
  }
  foreach inst $members {
    if { [lsearch -exact $ordered $inst] < 0 } {
      lappend ordered $inst
    }
  }
  lappend units $ordered
}

array set domain_units {}
foreach unit $units {
  set root [clock_root [[lindex $unit 0] findITerm CLK]]
  lappend domain_units($root) $unit
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Each chain takes a band of the die with an equal share of flops. It runs
# east along the lower half of its band and back west along the upper half,
# so both of its ends lie near the scan pins on the west edge.
proc unit_x { unit } { return [lindex [[lindex $unit 0] getLocation] 0] }
proc unit_y { unit } { return [lindex [[lindex $unit 0] getLocation] 1] }

proc order_chains { units count } {
  set units [lsort -command {apply {{a b} {
    expr {[unit_y $a] - [unit_y $b]}}}} $units]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set band {}
  set filled 0
  set index 0
  foreach unit $units {
    lappend band $unit
    incr filled [llength $unit]
    if { $filled >= ($index + 1) * $total / double($count) && $index < $count - 1 } {
      lappend chains $band
      set band {}
      incr index
    }
  }
  lappend chains $band

  set ordered {}
  foreach band $chains {
    set half [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    set lower [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $lower]
    set upper [lsort -command {apply {{a b} {expr {[unit_x $b] - [unit_x $a]}}}} $upper]
    set chain {}
    foreach unit [concat $lower $upper] {
      lappend chain {*}$unit
    }
    lappend ordered $chain
  }
  return $ordered
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 940 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Frees a scan output from the tie-low that the RTL gives it, removing the
# cells that drove nothing else.
proc free_scan_output { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  $bterm disconnect
  while { $net != "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0 } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    set next [expr {$input == "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain_index 0
foreach entry $::env(SCAN_CLOCK_CHAINS) {
  lassign [split $entry :] clock count
  if { ![info exists domain_units($clock)] } {
    utl::error FLW 941 "no scan flops on clock $clock"
  }
  foreach chain [order_chains $domain_units($clock) $count] {
    set net [port_net "scan_in\[$chain_index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    set output "scan_out\[$chain_index\]"
    free_scan_output $output
    [$block findBTerm $output] connect $net

    puts $chain_file "chain $chain_index clock $clock length [llength $chain]"
    foreach inst $chain {
      puts $chain_file "  [$inst getName]"
    }
    puts "scan: chain $chain_index on $clock, [llength $chain] flops"
    incr chain_index
  }
  unset domain_units($clock)
}
close $chain_file

foreach clock [array names domain_units] {
  utl::error FLW 942 "scan flops on clock '$clock' belong to no chain"
}
if { $chain_index != $::env(SCAN_CHAINS) } {
  utl::error FLW 943 "stitched $chain_index chains, expected $::env(SCAN_CHAINS)"
}
