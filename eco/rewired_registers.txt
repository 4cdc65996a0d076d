# ==============================================================================
# rewired_registers.txt : changed registers that follow the allocation alone
# ==============================================================================
# The patch leaves the RTL of these registers as it is. They change only
# because the allocation choice (go) loses the issue-side hold, so the ECO
# gives their shared select logic new drivers instead of copying their
# cones. Any that still differ after rewiring are copied.

# issue buffer, head and tail operations, collector order
u_issue.*

# collector operation and slot sources
g_collector[*].u_collector.busy*
g_collector[*].u_collector.dest*
g_collector[*].u_collector.modifier*
g_collector[*].u_collector.opcode*
g_collector[*].u_collector.same_register*
g_collector[*].u_collector.slot_bank*
g_collector[*].u_collector.source*
g_collector[*].u_collector.unit*
g_collector[*].u_collector.used*
g_collector[*].u_collector.warp*

# slot bank in every slice
g_slice[*].u_slice.g_collector[*].g_slot[*].slot_bank[*]*
