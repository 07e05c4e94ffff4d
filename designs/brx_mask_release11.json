{
  "top": "brx",
  "files": [
    "build/brx_mask/src/rtl/brx_pkg.sv",
    "build/brx_mask/src/rtl/sync_bit.sv",
    "build/brx_mask/src/rtl/reset_sync.sv",
    "build/brx_mask/src/rtl/clock_mux.sv",
    "build/brx_mask/src/rtl/clock_gate.sv",
    "build/brx_mask/src/rtl/sram_1p_512x64.sv",
    "build/brx_mask/src/rtl/sram_2p_256x32.sv",
    "build/brx_mask/src/rtl/acs_unit.sv",
    "build/brx_mask/src/rtl/branch_metric_unit.sv",
    "build/brx_mask/src/rtl/tap_table.sv",
    "build/brx_mask/src/rtl/trellis.sv",
    "build/brx_mask/src/rtl/estimator.sv",
    "build/brx_mask/src/rtl/traceback.sv",
    "build/brx_mask/src/rtl/measurement.sv",
    "build/brx_mask/src/rtl/soft_output.sv",
    "build/brx_mask/src/rtl/channel_control.sv",
    "build/brx_mask/src/rtl/eq_channel.sv",
    "build/brx_mask/src/rtl/clock_reset.sv",
    "build/brx_mask/src/rtl/ingress.sv",
    "build/brx_mask/src/rtl/carry_save_tree.sv",
    "build/brx_mask/src/rtl/sincos_table.sv",
    "build/brx_mask/src/rtl/nco.sv",
    "build/brx_mask/src/rtl/derotator.sv",
    "build/brx_mask/src/rtl/interpolator.sv",
    "build/brx_mask/src/rtl/burst_framer.sv",
    "build/brx_mask/src/rtl/dispatcher.sv",
    "build/brx_mask/src/rtl/user_state.sv",
    "build/brx_mask/src/rtl/tracking.sv",
    "build/brx_mask/src/rtl/output_merge.sv",
    "build/brx_mask/src/rtl/register_file.sv",
    "build/brx_mask/src/rtl/brx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_chn",
      "period_ns": 10.416,
      "target_ns": 10.416
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_chn_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gmsk",
      "+test=mixed",
      "+test=backpressure",
      "+test=reset_chn",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=abort",
      "+test=registers",
      "+test=idle",
      "+test=scan_mode",
      "+test=lone_carrier"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/brx_mask/src/model/brx_model.py",
  "platform": "ihp-sg13g2",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "eq_channel"
  ],
  "flow": {
    "config": "flow/brx/config.mk",
    "sdc": [
      "flow/sdc/brx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
