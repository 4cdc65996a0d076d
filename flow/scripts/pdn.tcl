# ==============================================================================
# pdn.tcl : power grid with M8 and M9 straps
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ly [expr {double([[$block getCoreArea] yMin]) / $dbu}]

set strap_width   $::env(PDN_STRAP_WIDTH)
set strap_pitch   $::env(PDN_STRAP_PITCH)
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset  1.0

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------
# M8 runs over the macro rows only. Over the logic band an M8 strap would
# cover the rails of the other net and cut their stacks to M9. M8 joins M9
# alone, because a stack from M8 onto a parallel rail or macro bar lays
# bars across the vertical tracks.
set north_ly 1e9
foreach inst [$block getInsts] {
  if { [$inst isBlock] && [[$inst getBBox] yMin] > [[$block getCoreArea] yMin] } {
    set north_ly [expr {min($north_ly, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set macro_height [expr {double([[[ord::get_db] findMaster $::env(MACRO_NAME)] getHeight]) / $dbu}]
set pairs [expr {int(($macro_height - 2 * $strap_offset) / $strap_pitch)}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid straps -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 2.0
foreach row_ly [list $core_ly $north_ly] {
  add_pdn_stripe -grid straps -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$row_ly - $core_ly + $strap_offset}] -number_of_straps $pairs
}
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch {0.114 0.114}

# The rails get a grid of their own: with M8 in the rails' grid the
# generator asks for rails joined to M8 and stops (PDN-0179).
pdngen -skip_trim

# ------------------------------------------------------------------------------
# Rails and macros
# ------------------------------------------------------------------------------
# Rails and the macros' M4 supply bars run east-west, so they join the M9
# straps that cross them by stacks. Macro stacks are two cuts wide to leave
# the channel tracks beside them open. V6 and V8 need the wider cut pitch.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns $::env(PDN_RAIL_COLUMNS)

define_pdn_grid -name macros -macro -cells $::env(MACRO_NAME) -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns $::env(PDN_MACRO_COLUMNS)

# The stock step builds these two grids with its own pdngen after this file.
