# ==============================================================================
# func.sdc: functional mode constraints of malmesbury_oc
# ==============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set clk_period      677.9
set ring_clk_period 5000.0

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The layout flow reads this file again once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register file macro has a typical view only, so it carries twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift is off in functional mode, so every scan flop takes D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers, and the outside
# asks for no hold margin.
proc input_budget {outside budget ports} {
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc output_budget {outside budget ports} {
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0 $ports
}

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Issue
input_budget  $outside 300 [get_ports {issue_valid issue_op*}]
output_budget $outside 300 [get_ports issue_ready]

# FP dispatch and writeback
output_budget $outside 270 [get_ports fpd_*]
input_budget  $outside 340 [get_ports fpw_*]

# SFU dispatch and writeback
output_budget $outside 270 [get_ports {sfd_valid sfd_ctl* sfd_a*}]
input_budget  $outside 340 [get_ports sfd_ready]
input_budget  $outside 340 [get_ports {sfw_valid sfw_reg* sfw_data*}]
output_budget $outside 270 [get_ports sfw_ready]

# Load return
input_budget  $outside 370 [get_ports l1_in_*]
output_budget $outside 300 [get_ports l1_out_*]

# Scan chains 0 to 14
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  input_budget  $outside 270 [get_ports "scan_in\[$chain\]"]
  output_budget $outside 270 [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# ring_clk interfaces
# ------------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]

# Register ring
input_budget  $outside 2000 [get_ports ring_in_*]
output_budget $outside 2000 [get_ports ring_out_*]

# Scan chain 15
input_budget  $outside 2000 [get_ports {scan_in[15]}]
output_budget $outside 2000 [get_ports {scan_out[15]}]

# D pins of registers named as in the RTL (instance.register)
proc register_inputs {args} {
  get_pins [lmap register $args { string cat $register */D }]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the first stage of its synchronizer.
# Its path is bounded by one clk period, and hold is not checked because the
# two stages resolve a change at any time.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [register_inputs u_sync_rst.stage1]
set_false_path -hold -from [get_ports rst_n] -to [register_inputs u_sync_rst.stage1]

# ring_rst_n is asynchronous and reaches only the first stage of its
# synchronizer. Its path is bounded by one ring_clk period, and hold is not
# checked because the two stages resolve a change at any time.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [register_inputs u_sync_ring_rst.stage1]
set_false_path -hold -from [get_ports ring_rst_n] -to [register_inputs u_sync_ring_rst.stage1]

# ------------------------------------------------------------------------------
# ring_clk to clk
# ------------------------------------------------------------------------------
# The ring reset view and the request toggle enter two-stage synchronizers.
# The clocks are asynchronous, so the path is bounded by one clk period and
# hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [register_inputs u_sync_ring_reset.stage1 u_sync_request.stage1]
set_false_path -hold -from [get_clocks ring_clk] -to [register_inputs u_sync_ring_reset.stage1 u_sync_request.stage1]

# The request fields are held in ring_clk registers until the acknowledge, and
# clk registers take them only when the synchronized request toggle changes,
# two clk cycles or more after they were loaded. One clk period bounds the
# path, and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [register_inputs u_ring_bridge.access_write_q u_ring_bridge.access_addr_q u_ring_bridge.access_wdata_q]
set_false_path -hold -from [get_clocks ring_clk] -to [register_inputs u_ring_bridge.access_write_q u_ring_bridge.access_addr_q u_ring_bridge.access_wdata_q]

# ------------------------------------------------------------------------------
# clk to ring_clk
# ------------------------------------------------------------------------------
# The core reset view and the acknowledge toggle enter two-stage synchronizers.
# The clocks are asynchronous, so the path is bounded by one ring_clk period
# and hold is not checked.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_clocks clk] -to [register_inputs u_sync_core_reset.stage1 u_sync_acknowledge.stage1]
set_false_path -hold -from [get_clocks clk] -to [register_inputs u_sync_core_reset.stage1 u_sync_acknowledge.stage1]

# The read data is held in clk registers until the next request, and ring_clk
# registers take it only after the synchronized acknowledge toggle changes,
# two ring_clk cycles or more after it was loaded. One ring_clk period bounds
# the path, and hold is not checked.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_clocks clk] -to [register_inputs u_ring_node.reply_data]
set_false_path -hold -from [get_clocks clk] -to [register_inputs u_ring_node.reply_data]
