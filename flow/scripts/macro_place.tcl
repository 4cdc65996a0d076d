# ==============================================================================
# macro_place.tcl : macro rows, channels and keep-outs
# ==============================================================================

source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl
floor_geometry
global floor

set block [ord::get_db_block]
set dbu $floor(dbu)

proc to_dbu { value } {
  global floor
  return [expr {round($value * $floor(dbu))}]
}

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------
# Banks 0 and 1 form the south row, banks 2 and 3 the north row. Each pair
# turns its pin edges toward the channel in the middle of its slice and its
# read outputs toward the logic band.
array set orientation {0 R180 1 MX 2 MY 3 R0}

set south_y $floor(core_ly)
set north_y [floor_snap [expr {$floor(core_uy) - $floor(macro_height)}] \
  $floor(core_ly) $floor(row_height)]

set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(MACRO_NAME) } {
    continue
  }
  set name [$inst getName]
  set bank_slice [floor_macro_bank_slice $name]
  if { $bank_slice eq "" } {
    utl::error FLW 920 "cannot read bank and slice from $name"
  }
  lassign $bank_slice bank slice
  lassign [floor_macro_x $slice] west_x east_x
  set x [expr {$bank % 2 == 0 ? $west_x : $east_x}]
  set x [floor_snap $x $floor(core_lx) $floor(site_width)]
  set y [expr {$bank < 2 ? $south_y : $north_y}]

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation($bank)
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set macro_box($bank,$slice) [list [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMax]) / $dbu}]]
  incr placed
}
if { $placed != 4 * $floor(slices) } {
  utl::error FLW 921 "placed $placed macros, expected [expr {4 * $floor(slices)}]"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
proc hard_blockage { x1 y1 x2 y2 } {
  if { $x2 - $x1 < 1e-3 || $y2 - $y1 < 1e-3 } {
    return
  }
  odb::dbBlockage_create [ord::get_db_block] \
    [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
}

# Global placement keeps out of a soft blockage, while repair and
# legalization may still put cells there.
proc soft_blockage { x1 y1 x2 y2 } {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  $blockage setSoft
}

# Each row's keep-outs span from the core edge to the macros' inner edge,
# so that slivers left by snapping are covered too.
foreach row {south north} banks {{0 1} {2 3}} {
  lassign $banks west_bank east_bank
  lassign $macro_box($west_bank,0) - low_y - high_y
  set row_ly [floor_snap $low_y $floor(core_ly) $floor(row_height)]
  set row_uy [expr {$row_ly + ceil(($high_y - $row_ly) / $floor(row_height) - 1e-6) * $floor(row_height)}]
  if { $row eq "south" } {
    set row_ly $floor(core_ly)
    set mouth_ly $row_uy
    set mouth_uy [expr {$row_uy + $::env(FLOOR_MOUTH_DEPTH)}]
  } else {
    set row_uy $floor(core_uy)
    set mouth_ly [expr {$row_ly - $::env(FLOOR_MOUTH_DEPTH)}]
    set mouth_uy $row_ly
  }

  for { set slice 0 } { $slice < $floor(slices) } { incr slice } {
    lassign $macro_box($west_bank,$slice) west_lx - west_ux
    lassign $macro_box($east_bank,$slice) east_lx - east_ux

    # pin channel, routing only
    hard_blockage $west_ux $row_ly $east_lx $row_uy

    # slivers that snapping leaves over and under the macros
    hard_blockage $west_lx $row_ly $east_ux $low_y
    hard_blockage $west_lx $high_y $east_ux $row_uy

    # gap to the next slice, or to the core edge
    if { $slice == 0 } {
      hard_blockage $floor(core_lx) $row_ly $west_lx $row_uy
    }
    if { $slice == $floor(slices) - 1 } {
      hard_blockage $east_ux $row_ly $floor(core_ux) $row_uy
    } elseif { $slice != $floor(half) - 1 } {
      lassign $macro_box($west_bank,[expr {$slice + 1}]) next_lx
      hard_blockage $east_ux $row_ly $next_lx $row_uy
    }

    # room at the channel mouth for hold delay cells
    set margin 2.16
    soft_blockage [expr {$west_ux - $margin}] $mouth_ly [expr {$east_lx + $margin}] $mouth_uy
  }
}

puts [format "macro rows: pitch %.3f um, channel %.3f um, column %.3f to %.3f um" \
  $floor(pitch) $floor(channel) $floor(column_lx) $floor(column_ux)]
