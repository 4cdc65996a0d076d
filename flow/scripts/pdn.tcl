# ==============================================================================
# pdn.tcl : power grid with M8 lines and M9 straps
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {double([$core yMin]) / $dbu}]

set strap_width   $::env(PDN_STRAP_WIDTH)
set strap_pitch   $::env(PDN_STRAP_PITCH)
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# Every M8 line lies over a horizontal supply line of its own net, a rail in
# the band or a macro supply bar in the macro rows, and is that line's half
# pitch less this gap wide.
set line_gap 0.07

# ------------------------------------------------------------------------------
# M9 straps, rails and macro stacks
# ------------------------------------------------------------------------------
# Rails and the macros' M4 bars run east-west, so they join the M9 straps
# that cross them by stacks. The generator puts no stack through an M8
# shape, of either net, so the stacks are built before any M8. Stacks are
# limited in columns because each one blocks vertical signal tracks. V6 and
# V8 need the wider cut pitch.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid straps -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid straps -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid straps -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid straps -layers {M1 M2}
add_pdn_connect -grid straps -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns $::env(PDN_RAIL_COLUMNS)

define_pdn_grid -name macros -macro -cells $::env(MACRO_NAME) -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns $::env(PDN_MACRO_COLUMNS)
pdngen

# ------------------------------------------------------------------------------
# M8 over the band rails
# ------------------------------------------------------------------------------
# A line over each rail, on the rail's net, touches the M8 landing of every
# stack on that rail, so the stacks join it to the M9 straps. The generator
# would drop these lines as floating, because all their joints are existing
# stacks, so they are drawn directly.
set m8 [[ord::get_db_tech] findLayer M8]
set row_height [expr {double([[[lindex [$block getRows] 0] getBBox] dy]) / $dbu}]
set half_line [expr {round(($row_height - $line_gap) * $dbu / 2)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rail_ys {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"
           && [[$box getTechLayer] getName] eq "M2" } {
        lappend rail_ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach y [lsort -integer -unique $rail_ys] {
    odb::dbSBox_create $swire $m8 [$core xMin] [expr {$y - $half_line}] \
      [$core xMax] [expr {$y + $half_line}] STRIPE
  }
}

# ------------------------------------------------------------------------------
# M8 over the macro bars
# ------------------------------------------------------------------------------
# The macros of one row share their orientation in y, so one macro gives the
# bar positions of its row. Lines of both nets alternate at half the bar
# pitch, and V8 arrays join them to the M9 straps wherever no stack does.
proc bar_centres { inst net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq $net } {
      foreach geometry [$iterm getGeometries] {
        set box [lindex $geometry 1]
        lappend centres [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name bars -voltage_domains CORE
set row_bottoms {}
foreach inst [$block getInsts] {
  set bottom [[$inst getBBox] yMin]
  if { ![$inst isBlock] || [lsearch $row_bottoms $bottom] >= 0 } {
    continue
  }
  lappend row_bottoms $bottom
  set power_ys [bar_centres $inst VDD]
  set ground_ys [bar_centres $inst VSS]
  set bar_pitch [expr {[lindex $power_ys 1] - [lindex $power_ys 0]}]
  set line_width [expr {$bar_pitch / 2 - $line_gap}]
  set first_y [expr {min([lindex $power_ys 0], [lindex $ground_ys 0])}]
  set first_net [expr {[lindex $power_ys 0] < [lindex $ground_ys 0] ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid bars -layer M8 -width $line_width -spacing $line_gap \
    -pitch $bar_pitch -offset [expr {$first_y - $core_ly}] \
    -number_of_straps [llength $power_ys] -starts_with $first_net
}
add_pdn_connect -grid bars -layers {M8 M9} -cut_pitch {0.114 0.114}

# Trimming would cut each line back to its last V8 array and drop the ends
# over the outer macros, which only the macro stacks join to M9.
pdngen -skip_trim

# The stock step runs its own pdngen after this file, on the finished grid.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
