# ==============================================================================
# tapcell.tcl : rows and tap cells
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Rows beside the macros
# ------------------------------------------------------------------------------
# Cells stand in the logic band only. Rows within the height of the macro
# rows and their halo are removed, the gap under and over the control column
# included: there the M8 straps cover the rails and no stack could reach
# them. The column gap stays free for routing and the clock entry.
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] == [$core yMin] } {
    set south_top [expr {max($south_top, [$box yMax] + $halo)}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] - $halo)}]
  }
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $south_top || [$box yMax] > $north_bottom } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "tapcell: $removed rows beside the macro rows removed"

# ------------------------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------------------------
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
