# ==============================================================================
# final_prepare.tcl : resistance of the grid's top layers
# ==============================================================================

# The platform gives M8 and M9 no resistance, and the grid analysis of the
# final report then stops (PSM-0021). The values are the extraction rules'.
foreach {layer resistance} $::env(GRID_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}
