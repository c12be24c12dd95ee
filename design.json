{
  "top": "amble_dlm",
  "files": [
    "rtl/sync_3ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/twiddle_rom.sv",
    "rtl/smp_in.sv",
    "rtl/pfb_window.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_sched.sv",
    "rtl/bin_power.sv",
    "rtl/dlm_front.sv",
    "rtl/sdiv.sv",
    "rtl/log2_level.sv",
    "rtl/window_sum.sv",
    "rtl/tilt_fit.sv",
    "rtl/level_pi.sv",
    "rtl/alarm_hist.sv",
    "rtl/dlm_back.sv",
    "rtl/reg_port.sv",
    "rtl/csr.sv",
    "rtl/amble_dlm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amble_dlm_tb",
    "files": [
      "tb/amble_dlm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 19,
    "plusargs": [
      "+case=workload",
      "+case=half_rate",
      "+case=idle",
      "+case=sweep",
      "+case=tilt",
      "+case=settle",
      "+case=histogram",
      "+case=spacing",
      "+case=windows",
      "+case=full_scale",
      "+case=reprogram",
      "+case=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/amble_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/amble_dlm.sdc"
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
