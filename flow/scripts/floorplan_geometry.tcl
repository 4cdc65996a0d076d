# ==============================================================================
# floorplan_geometry.tcl : slice, column and macro row positions
# ==============================================================================

# All positions are in um. The flow's hooks run inside procs, so the
# results go into the global array floor.

proc floor_geometry { } {
  global floor
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set floor(dbu) $dbu
  set floor(core_lx) [expr {double([$core xMin]) / $dbu}]
  set floor(core_ly) [expr {double([$core yMin]) / $dbu}]
  set floor(core_ux) [expr {double([$core xMax]) / $dbu}]
  set floor(core_uy) [expr {double([$core yMax]) / $dbu}]
  set die [$block getDieArea]
  set floor(die_ux) [expr {double([$die xMax]) / $dbu}]
  set floor(die_uy) [expr {double([$die yMax]) / $dbu}]

  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
  set floor(site_width) [expr {double([$site getWidth]) / $dbu}]
  set floor(row_height) [expr {double([$site getHeight]) / $dbu}]

  set master [[ord::get_db] findMaster $::env(MACRO_NAME)]
  set floor(macro_width) [expr {double([$master getWidth]) / $dbu}]
  set floor(macro_height) [expr {double([$master getHeight]) / $dbu}]

  set floor(slices) $::env(FLOOR_SLICES)
  set floor(column) $::env(FLOOR_COLUMN_WIDTH)
  set floor(gap) $::env(FLOOR_SLICE_GAP)
  set core_width [expr {$floor(core_ux) - $floor(core_lx)}]
  set floor(pitch) [expr {($core_width - $floor(column)) / $floor(slices)}]
  set half [expr {$floor(slices) / 2}]
  set floor(half) $half
  set floor(column_lx) [expr {$floor(core_lx) + $half * $floor(pitch)}]
  set floor(column_ux) [expr {$floor(column_lx) + $floor(column)}]
  set floor(channel) [expr {$floor(pitch) - $floor(gap) - 2 * $floor(macro_width)}]
}

# Left edge of slice K; slices 0 to half-1 lie west of the column.
proc floor_slice_x { slice } {
  global floor
  set x [expr {$floor(core_lx) + $slice * $floor(pitch)}]
  if { $slice >= $floor(half) } {
    set x [expr {$x + $floor(column)}]
  }
  return $x
}

# West and east macro x of slice K. The gap between slices lies on the side
# of each slice that faces the column, so the outer macros meet the core edge.
proc floor_macro_x { slice } {
  global floor
  set x0 [floor_slice_x $slice]
  set x1 [expr {$x0 + $floor(pitch)}]
  if { $slice < $floor(half) } {
    set west $x0
    set east [expr {$x1 - $floor(gap) - $floor(macro_width)}]
  } else {
    set west [expr {$x0 + $floor(gap)}]
    set east [expr {$x1 - $floor(macro_width)}]
  }
  return [list $west $east]
}

proc floor_snap { value origin step } {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Bank and slice from a macro's flattened name.
proc floor_macro_bank_slice { name } {
  if { [regexp {u_bank\W*(\d+)\W.*u_sram\W*(\d+)\W} $name -> bank slice] } {
    return [list $bank $slice]
  }
  return {}
}
