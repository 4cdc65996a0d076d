{
  "top": "malmesbury_oc",
  "files": [
    "rtl/oc_pkg.sv",
    "rtl/oc_clock_gate.sv",
    "rtl/oc_sync.sv",
    "rtl/oc_reset_sync.sv",
    "rtl/oc_sram.sv",
    "rtl/oc_bank.sv",
    "rtl/oc_l1_station.sv",
    "rtl/oc_config.sv",
    "rtl/oc_ring_node.sv",
    "rtl/oc_ring_bridge.sv",
    "rtl/oc_wb_ports.sv",
    "rtl/oc_wb_queue.sv",
    "rtl/oc_bank_arbiter.sv",
    "rtl/oc_collector.sv",
    "rtl/oc_issue.sv",
    "rtl/oc_dispatch.sv",
    "rtl/oc_slice.sv",
    "rtl/malmesbury_oc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "malmesbury_oc_tb",
    "files": [
      "tb/oc_bench_pkg.sv",
      "tb/oc_fp_pipe.sv",
      "tb/oc_sfu_model.sv",
      "tb/oc_issue_model.sv",
      "tb/oc_ring_master.sv",
      "tb/oc_ref_model.sv",
      "tb/malmesbury_oc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_two",
      "+test=latency",
      "+test=peak",
      "+test=mixed",
      "+test=ring",
      "+test=resets",
      "+test=hazards",
      "+test=random +seed=1",
      "+test=config,fp_error",
      "+test=random +seed=2",
      "+test=book"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/oc_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
