# ==============================================================================
# picture.tcl : image of a layout from its DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The placed view draws cells, macros, blockages, pins and the M9 straps,
# since rails, straps and routing would hide the cells. The routed view
# draws the signal and clock wires on M2 to M7 over the cells.
set options {}
if { [info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) eq "routed" } {
  set hidden {M1 M8 M9 V1 V7 V8}
} else {
  set hidden {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
  lappend options -display_option {Blockages/Placement true}
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution 0.2 {*}$options $::env(PICTURE_FILE)
