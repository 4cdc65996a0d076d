# ==============================================================================
# handoff_bad.sed : a fault put into the pin order for the hand-off check
# ==============================================================================

# The ring clock pin moved from the east edge to the west edge
# expect: FAIL pin order: ring_clk on west, the DEF has east
/^ring_clk,/s/,east,/,west,/
