{
  "top": "scr_top",
  "files": [
    "rtl/scr_sram_512x32.sv",
    "rtl/scr_sram_64x64.sv",
    "rtl/scr_clock_gate.sv",
    "rtl/scr_reset_sync.sv",
    "rtl/scr_fsb_pipe.sv",
    "rtl/scr_line_store.sv",
    "rtl/scr_comb.sv",
    "rtl/scr_lane_output.sv",
    "rtl/scr_lane_input.sv",
    "rtl/scr_regs.sv",
    "rtl/scr_sync.sv",
    "rtl/scr_burst_pll.sv",
    "rtl/scr_interp.sv",
    "rtl/scr_sch_monitor.sv",
    "rtl/scr_lane.sv",
    "rtl/scr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "fs_clk", "period_ns": 7.518, "target_ns": 7.518}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "scr_tb",
    "files": ["tb/scr_model.sv", "tb/scr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +period_ns=6.666", "+test=config +period_ns=6.666", "+test=reset +verilator+rand+reset+2 +verilator+seed+7 +period_ns=6.666", "+test=events +period_ns=6.666", "+test=interp +period_ns=6.666", "+test=overflow +period_ns=6.666", "+test=registers +period_ns=6.666", "+test=stores +period_ns=6.666", "+test=monochrome +period_ns=6.666", "+test=pullin +period_ns=6.666", "+test=palcomb +period_ns=6.666", "+test=coefreset +period_ns=6.666"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/scr_model.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/scr_func.sdc"]},
  "goal": {"figure": "bench_channel_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
