# malmesbury_oc: targets of the specification

kind  = "block"
kit   = "asap7"
cells = 172000                  # ceiling: twice the planned 86,000 at four collectors

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # grid straps on M8 and M9

[power]
corner = "SS"                   # IR is a target at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 1.5   # each macro at one access per cycle

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.6779         # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0            # 200 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# Port budgets

[[timing.port]]
name     = "issue_*"
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = "fpd_*"
modes     = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "sfd_*"
modes     = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name     = "fpw_*"
modes    = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name     = "sfw_*"
modes    = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name     = "l1_in_*"
modes    = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name      = "l1_out_*"
modes     = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 2.0]           # 40% of the ring period

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.0]          # 40% of the ring period

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput and latency, from the bench's FIGURE lines

[[goal]]
figure = "bench_fma_rate"                   # FMA dispatches per cycle, four collectors enabled
min    = 0.6

[[goal]]
figure = "bench_fma_rate_two"               # the same with two collectors enabled
min    = 0.4

[[goal]]
figure = "bench_issue_to_dispatch_cycles"   # without contention
max    = 5

[[goal]]
figure = "bench_writeback_to_capture_cycles" # without contention
max    = 4

[[goal]]
figure = "bench_peak_rate"                  # dispatches per cycle, sources and destination in four different banks
min    = 0.99

[[goal]]
figure = "bench_single_bank_dest_rate"      # the same with every destination in one bank and the sources in the other three
min    = 0.99

# Outline fixed at RTL freeze: die 354.672 um x 162.270 um
[[goal]]
figure = "die_area_um2"
max    = 57553
