# ==============================================================================
# picture.tcl : image of a layout from its DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails, straps and routing would hide the cells, so only the cells,
# macros, blockages, pins and the M9 straps are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Blockages/Placement true}
save_image -resolution 0.2 {*}$options $::env(PICTURE_FILE)
