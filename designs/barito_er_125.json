{
  "top": "barito_er",
  "files": [
    "rtl/barito_bist_collar.v",
    "rtl/barito_clock_gate.v",
    "rtl/barito_er.v",
    "rtl/barito_er_ahb.v",
    "rtl/barito_er_bist_ctrl.v",
    "rtl/barito_er_input.v",
    "rtl/barito_er_launch.v",
    "rtl/barito_er_time_base.v",
    "rtl/barito_link.v",
    "rtl/barito_link_arbiter.v",
    "rtl/barito_link_cfg.v",
    "rtl/barito_link_output.v",
    "rtl/barito_link_queue.v",
    "rtl/barito_link_rx_buffer.v",
    "rtl/barito_link_translate.v",
    "rtl/barito_reset_sync.v",
    "rtl/barito_sram_512x16.v",
    "rtl/barito_sram_512x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "barito_er_tb",
    "files": [
      "build/sources/model/barito_model.sv",
      "build/sources/tb/ahb_bench_slave.sv",
      "build/sources/tb/barito_er_tb.sv"
    ],
    "inc": [
      "build/sources/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=latency +period_ns=8.0",
      "+test=bist +period_ns=8.0",
      "+test=bist_fault +sram_short=5ac3 +sram_stuck1=3c5a +period_ns=8.0",
      "+test=bist_traffic +period_ns=8.0",
      "+test=random +seed=1 +period_ns=8.0",
      "+test=reset +period_ns=8.0",
      "+test=expiry +period_ns=8.0",
      "+test=starve +period_ns=8.0",
      "+test=timesync +period_ns=8.0",
      "+test=table +period_ns=8.0",
      "+test=counters +period_ns=8.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sources/model/barito_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "barito_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/barito_er.tcl",
    "sdc": [
      "constraints/barito_er_func.sdc"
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
