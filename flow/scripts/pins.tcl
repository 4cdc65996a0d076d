# ==============================================================================
# pins.tcl : port pins by slice and edge
# ==============================================================================

source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl
floor_geometry
global floor

set block [ord::get_db_block]

# North and south pins alternate between M5 and M7, west and east pins
# between M4 and M6, so neighbours on one layer stand two slots apart.
set vertical_layers {M5 M7}
set horizontal_layers {M4 M6}

proc port_exists { name } {
  return [expr {[[ord::get_db_block] findBTerm $name] != "NULL"}]
}

proc bus_bits { bus width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

# Spreads pins evenly over x1..x2 (north, south) or y1..y2 (west, east).
proc place_row { pins edge low high layers } {
  global floor
  set count [llength $pins]
  if { $count == 0 } {
    return
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    if { ![port_exists $pin] } {
      utl::error FLW 930 "no port $pin"
    }
    set position [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $position $floor(die_uy)] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $floor(die_ux) $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# North and south edges, by slice
# ------------------------------------------------------------------------------
# Bit j of every slice bus stands next to bit j of the others, in the order
# of the list below, so that a slice's lane wires run straight north.
set north_buses {fpd_a fpd_b fpd_c sfd_a fpw_data sfw_data}
set margin 0.5
for { set slice 0 } { $slice < $floor(slices) } { incr slice } {
  set x0 [floor_slice_x $slice]
  set x1 [expr {$x0 + $floor(pitch)}]
  set north {}
  set south {}
  for { set bit 0 } { $bit < 68 } { incr bit } {
    if { $bit < 64 } {
      foreach bus $north_buses {
        lappend north "$bus\[[expr {64 * $slice + $bit}]\]"
      }
    }
    lappend north "l1_out_data\[[expr {68 * $slice + $bit}]\]"
    lappend south "l1_in_data\[[expr {68 * $slice + $bit}]\]"
  }
  place_row $north north [expr {$x0 + $margin}] [expr {$x1 - $margin}] $vertical_layers
  place_row $south south [expr {$x0 + $margin}] [expr {$x1 - $margin}] $vertical_layers
}

# ------------------------------------------------------------------------------
# Control pins over the column
# ------------------------------------------------------------------------------
set control [concat fpd_valid [bus_bits fpd_ctl 32] sfd_valid sfd_ready [bus_bits sfd_ctl 16] \
  fpw_valid [bus_bits fpw_reg 10] sfw_valid sfw_ready [bus_bits sfw_reg 10] l1_out_valid]
place_row $control north $floor(column_lx) $floor(column_ux) $vertical_layers

# clk enters at the centre of the south edge, through the gap in the macro row.
set centre [expr {($floor(column_lx) + $floor(column_ux)) / 2}]
place_row {l1_in_valid clk} south [expr {$centre - 2.0}] [expr {$centre + 2.0}] $vertical_layers

# ------------------------------------------------------------------------------
# West and east edges, along the logic band
# ------------------------------------------------------------------------------
set band_ly [expr {$floor(core_ly) + $floor(macro_height) + 2.0}]
set band_uy [expr {$floor(core_uy) - $floor(macro_height) - 2.0}]

# Each chain's scan pins stand at the height of its stretch of the band.
set others [concat rst_n scan_en issue_valid issue_ready [bus_bits issue_op 64]]
set chains 16
set west {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  set first [expr {$chain * [llength $others] / $chains}]
  set last [expr {($chain + 1) * [llength $others] / $chains - 1}]
  lappend west {*}[lrange $others $first $last]
}
place_row $west west $band_ly $band_uy $horizontal_layers

set east [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 8] \
  ring_out_valid [bus_bits ring_out_data 8]]
set east_middle [expr {($band_ly + $band_uy) / 2}]
place_row $east east [expr {$east_middle - 10.0}] [expr {$east_middle + 10.0}] $horizontal_layers

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 931 "$unplaced ports have no pin"
}
