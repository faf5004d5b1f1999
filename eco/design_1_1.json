{
  "top": "scr_top",
  "files": [
    "build/release_1_1/rtl/scr_sram_512x32.sv",
    "build/release_1_1/rtl/scr_sram_64x64.sv",
    "build/release_1_1/rtl/scr_clock_gate.sv",
    "build/release_1_1/rtl/scr_reset_sync.sv",
    "build/release_1_1/rtl/scr_fsb_pipe.sv",
    "build/release_1_1/rtl/scr_line_store.sv",
    "build/release_1_1/rtl/scr_comb.sv",
    "build/release_1_1/rtl/scr_lane_output.sv",
    "build/release_1_1/rtl/scr_lane_input.sv",
    "build/release_1_1/rtl/scr_regs.sv",
    "build/release_1_1/rtl/scr_sync.sv",
    "build/release_1_1/rtl/scr_burst_pll.sv",
    "build/release_1_1/rtl/scr_interp.sv",
    "build/release_1_1/rtl/scr_sch_monitor.sv",
    "build/release_1_1/rtl/scr_lane.sv",
    "build/release_1_1/rtl/scr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fs_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scr_tb",
    "files": [
      "build/release_1_1/tb/scr_model.sv",
      "build/release_1_1/tb/scr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=events",
      "+test=interp",
      "+test=overflow",
      "+test=registers",
      "+test=stores",
      "+test=monochrome"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_1/tb/scr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/scr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
