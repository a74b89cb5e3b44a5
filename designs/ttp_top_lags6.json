{
  "top": "ttp_top",
  "files": [
    "rtl/lags6/ttp_lane_pkg.sv",
    "rtl/ttp_clock_gate.sv",
    "rtl/ttp_sync.sv",
    "rtl/ttp_reset_sync.sv",
    "rtl/ttp_sram_2p256x32.sv",
    "rtl/ttp_sram_1p256x32.sv",
    "rtl/ttp_sram_1p256x64.sv",
    "rtl/ttp_lane_capture.sv",
    "rtl/ttp_lane_buffer.sv",
    "rtl/ttp_lane_correlator.sv",
    "rtl/ttp_lane_peak.sv",
    "rtl/ttp_lane_history.sv",
    "rtl/ttp_lane_regs.sv",
    "rtl/ttp_lane.sv",
    "rtl/ttp_top_regs.sv",
    "rtl/ttp_top_step.sv",
    "rtl/ttp_top_control.sv",
    "rtl/ttp_top_remote.sv",
    "rtl/ttp_top_divider.sv",
    "rtl/ttp_top_multiplier.sv",
    "rtl/ttp_top_fit.sv",
    "rtl/ttp_top_loop.sv",
    "rtl/ttp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "lane_clk0",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "lane_clk3",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttp_tb",
    "files": [
      "tb/ttp_model_pkg.sv",
      "tb/ttp_source_pkg.sv",
      "tb/ttp_tb_if.sv",
      "tb/ttp_bench_pkg.sv",
      "tb/ttp_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=gaps",
      "+test=runstop",
      "+test=template",
      "+test=average",
      "+test=dark",
      "+test=lanereset",
      "+test=resets",
      "+test=registers",
      "+test=frames"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ttp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ttp_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lags6/top/config.mk",
    "sdc": [
      "constraints/ttp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
