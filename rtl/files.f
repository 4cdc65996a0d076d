rtl/oc_pkg.sv
rtl/oc_clock_gate.sv
rtl/oc_sync.sv
rtl/oc_reset_sync.sv
rtl/oc_sram.sv
rtl/oc_bank.sv
rtl/oc_l1_station.sv
rtl/oc_config.sv
rtl/oc_ring_node.sv
rtl/oc_ring_bridge.sv
rtl/oc_wb_ports.sv
rtl/oc_wb_queue.sv
rtl/oc_bank_arbiter.sv
rtl/oc_collector.sv
rtl/oc_issue.sv
rtl/oc_dispatch.sv
rtl/oc_slice.sv
rtl/malmesbury_oc.sv
