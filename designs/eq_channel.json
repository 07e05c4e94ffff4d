{
  "top": "eq_channel",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/acs_unit.sv",
    "rtl/branch_metric_unit.sv",
    "rtl/tap_table.sv",
    "rtl/trellis.sv",
    "rtl/estimator.sv",
    "rtl/traceback.sv",
    "rtl/measurement.sv",
    "rtl/soft_output.sv",
    "rtl/channel_control.sv",
    "rtl/eq_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brx_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_1p_512x64.sv",
      "rtl/clock_reset.sv",
      "rtl/ingress.sv",
      "rtl/carry_save_tree.sv",
      "rtl/sincos_table.sv",
      "rtl/nco.sv",
      "rtl/derotator.sv",
      "rtl/interpolator.sv",
      "rtl/burst_framer.sv",
      "rtl/dispatcher.sv",
      "rtl/user_state.sv",
      "rtl/tracking.sv",
      "rtl/output_merge.sv",
      "rtl/register_file.sv",
      "rtl/brx.sv",
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_channel0",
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
  "model": "model/brx_model.py",
  "platform": "ihp-sg13g2",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/eq_channel/config.mk",
    "sdc": [
      "flow/sdc/eq_channel_func.sdc"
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
