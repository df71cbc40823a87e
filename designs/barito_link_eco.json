{
  "top": "barito_link",
  "files": [
    "build/sources/rtl/barito_bist_collar.v",
    "build/sources/rtl/barito_clock_gate.v",
    "build/sources/rtl/barito_link.v",
    "build/sources/rtl/barito_link_arbiter.v",
    "build/sources/rtl/barito_link_cfg.v",
    "build/sources/rtl/barito_link_output.v",
    "build/sources/rtl/barito_link_queue.v",
    "build/sources/rtl/barito_link_rx_buffer.v",
    "build/sources/rtl/barito_link_translate.v",
    "build/sources/rtl/barito_reset_sync.v",
    "build/sources/rtl/barito_sram_512x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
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
      "build/sources/rtl/barito_sram_512x16.v",
      "build/sources/rtl/barito_er.v",
      "build/sources/rtl/barito_er_ahb.v",
      "build/sources/rtl/barito_er_bist_ctrl.v",
      "build/sources/rtl/barito_er_input.v",
      "build/sources/rtl/barito_er_launch.v",
      "build/sources/rtl/barito_er_time_base.v",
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
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault +sram_short=5ac3 +sram_stuck1=3c5a",
      "+test=bist_traffic",
      "+test=random +seed=1",
      "+test=reset",
      "+test=expiry",
      "+test=starve",
      "+test=timesync",
      "+test=table",
      "+test=counters"
    ],
    "instance": "dut.u_link0"
  },
  "spec": "doc/plan.rst",
  "model": "build/sources/model/barito_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/barito_link.tcl",
    "sdc": [
      "constraints/barito_link_func.sdc"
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
