# ==============================================================================
# value_pools.txt : register fields that share values in the rewiring search
# ==============================================================================
# Each field draws from two shared values, so that the tags of the issue
# register's sources, the FP port register, the skid buffer and the queue
# entries often match and the issue-side hold is often active. The sources
# and destinations that the collectors hold share them too, so that a
# waiting slot often sees a write of its register and the capture and age
# compare are exercised.

# register                          first  last   field               field bit
u_wb_ports.port_reg                   0     9   port                0
u_wb_ports.skid_reg                   0     9   skid                0
g_bank[0].u_wb_queue.entry_tag        0     9   bank0_entry0        0
g_bank[0].u_wb_queue.entry_tag       10    19   bank0_entry1        0
g_bank[1].u_wb_queue.entry_tag        0     9   bank1_entry0        0
g_bank[1].u_wb_queue.entry_tag       10    19   bank1_entry1        0
g_bank[2].u_wb_queue.entry_tag        0     9   bank2_entry0        0
g_bank[2].u_wb_queue.entry_tag       10    19   bank2_entry1        0
g_bank[3].u_wb_queue.entry_tag        0     9   bank3_entry0        0
g_bank[3].u_wb_queue.entry_tag       10    19   bank3_entry1        0
u_issue.head_op                       0     3   warp                6
u_issue.head_op                      10    15   source_a            0
u_issue.head_op                      17    22   source_b            0
u_issue.head_op                      24    29   source_c            0
g_collector[0].u_collector.warp       0     3   collector0_warp     6
g_collector[0].u_collector.source     0     5   collector0_source0  0
g_collector[0].u_collector.source     6    11   collector0_source1  0
g_collector[0].u_collector.source    12    17   collector0_source2  0
g_collector[0].u_collector.dest       0     5   collector0_dest     0
g_collector[1].u_collector.warp       0     3   collector1_warp     6
g_collector[1].u_collector.source     0     5   collector1_source0  0
g_collector[1].u_collector.source     6    11   collector1_source1  0
g_collector[1].u_collector.source    12    17   collector1_source2  0
g_collector[1].u_collector.dest       0     5   collector1_dest     0
g_collector[2].u_collector.warp       0     3   collector2_warp     6
g_collector[2].u_collector.source     0     5   collector2_source0  0
g_collector[2].u_collector.source     6    11   collector2_source1  0
g_collector[2].u_collector.source    12    17   collector2_source2  0
g_collector[2].u_collector.dest       0     5   collector2_dest     0
g_collector[3].u_collector.warp       0     3   collector3_warp     6
g_collector[3].u_collector.source     0     5   collector3_source0  0
g_collector[3].u_collector.source     6    11   collector3_source1  0
g_collector[3].u_collector.source    12    17   collector3_source2  0
g_collector[3].u_collector.dest       0     5   collector3_dest     0
g_collector[4].u_collector.warp       0     3   collector4_warp     6
g_collector[4].u_collector.source     0     5   collector4_source0  0
g_collector[4].u_collector.source     6    11   collector4_source1  0
g_collector[4].u_collector.source    12    17   collector4_source2  0
g_collector[4].u_collector.dest       0     5   collector4_dest     0
