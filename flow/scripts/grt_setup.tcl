# ==============================================================================
# grt_setup.tcl : routing layers, capacity and hold margin for routing
# ==============================================================================

# Signals use M2 to M7 and the tree M4 to M7. M8 and M9 hold the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------
# The stock step repairs with HOLD_SLACK_MARGIN, which is the placement's.
# ROUTE_HOLD_MARGIN takes its place here, small for the reason given in
# cts_repair.tcl, and large enough for what detailed routing changes.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)
