# ==============================================================================
# value_pools.txt : register fields that share values in the rewiring search
# ==============================================================================
# Each field draws from two shared values, so that the tags of the issue
# register's sources, the FP port register, the skid buffer and the queue
# entries often match and the issue-side hold is often active.

# register                        first  last  field            field bit
u_wb_ports.port_reg                  0     9   port             0
u_wb_ports.skid_reg                  0     9   skid             0
g_bank[0].u_wb_queue.entry_tag       0     9   bank0_entry0     0
g_bank[0].u_wb_queue.entry_tag      10    19   bank0_entry1     0
g_bank[1].u_wb_queue.entry_tag       0     9   bank1_entry0     0
g_bank[1].u_wb_queue.entry_tag      10    19   bank1_entry1     0
g_bank[2].u_wb_queue.entry_tag       0     9   bank2_entry0     0
g_bank[2].u_wb_queue.entry_tag      10    19   bank2_entry1     0
g_bank[3].u_wb_queue.entry_tag       0     9   bank3_entry0     0
g_bank[3].u_wb_queue.entry_tag      10    19   bank3_entry1     0
u_issue.head_op                      0     3   warp             6
u_issue.head_op                     10    15   source_a         0
u_issue.head_op                     17    22   source_b         0
u_issue.head_op                     24    29   source_c         0
