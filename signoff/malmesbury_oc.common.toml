# malmesbury_oc: sign-off settings shared by the closed design and its ECO

[[macro]]
name = "fakeram_256x64"

# Modifier bits 23:14 of the operation reach neither unit
[[allow]]
what   = "unread_input"
names  = ["issue_op[54]", "issue_op[55]", "issue_op[56]", "issue_op[57]", "issue_op[58]", "issue_op[59]", "issue_op[60]", "issue_op[61]", "issue_op[62]", "issue_op[63]"]
reason = "the operation format passes modifier bits 13:0 to the FP pipe and none to the SFU; bits 23:14 are reserved"

# Power from the steady window of the four-collector workload run
[power]
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# Timing modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Port budgets that the specification sets: the ready ports and the scan
# ports in functional mode, and every port in shift mode

[[timing.port]]
name      = "issue_ready"
modes     = ["func", "shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name     = "sfd_ready"
modes    = ["func", "shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name      = "sfw_ready"
modes     = ["func", "shift"]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 2.0]          # chain 15 runs on ring_clk

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.0, 0.270]        # 40% of the clk period

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "scan_in"
modes     = ["shift"]
input_ns  = [0.0, 4.0]          # 40% of the shift period

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "issue_*"
modes    = ["shift"]
input_ns = [0.0, 0.300]         # functional ports keep their functional budgets

[[timing.port]]
name      = "fpd_*"
modes     = ["shift"]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "sfd_*"
modes     = ["shift"]
output_ns = [0.0, 0.270]

[[timing.port]]
name     = "fpw_*"
modes    = ["shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name     = "sfw_*"
modes    = ["shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name     = "l1_in_*"
modes    = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name      = "l1_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# Resets

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each sampled as data by the two-stage synchronizer of its own domain (u_sync_rst, u_sync_ring_rst)"

# Register ring handshake

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle_q", "u_ring_bridge.acknowledge_toggle_q"]
reason = "request and acknowledge toggles of the ring access, each through a two-stage synchronizer (u_sync_request, u_sync_acknowledge)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sync_rst.stage2", "u_sync_ring_rst.stage2"]
reason = "each domain's synchronized reset, seen by the other domain through a two-stage synchronizer (u_sync_core_reset, u_sync_ring_reset)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write_q", "u_ring_node.request_addr_q", "u_ring_node.request_wdata_q"]
reason = "request fields held in ring_clk registers while a request is outstanding, loaded into clk registers only in the cycle in which the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.acknowledge_rdata_q"]
reason = "read data held in clk registers until the next request, loaded into ring_clk registers only after the synchronized acknowledge toggle changes"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so scan_out is tied low until then"
