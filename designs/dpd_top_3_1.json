{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/path_input.sv",
    "rtl/cordic_vector.sv",
    "rtl/phase_vector.sv",
    "rtl/segment_quantizer.sv",
    "rtl/tap_delay.sv",
    "rtl/coef_memory.sv",
    "rtl/tap_term.sv",
    "rtl/tap_sum.sv",
    "rtl/dpd_path.sv",
    "rtl/reset_sync.sv",
    "rtl/input_stage.sv",
    "rtl/burst_unpack.sv",
    "rtl/config_decoder.sv",
    "rtl/segment_exchange.sv",
    "rtl/output_align.sv",
    "rtl/axi_write_slice.sv",
    "rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.519,
      "target_ns": 7.519
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_top_tb",
    "files": [
      "tb_taps3/dpd_ref_pkg.sv",
      "tb/axi_channel_check.sv",
      "tb_taps3/dpd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=early_ends +seed=1",
      "+test=reset_window +seed=1",
      "+test=header_checks +seed=1",
      "+test=operations +seed=1",
      "+test=resets +seed=1",
      "+test=bus +seed=1",
      "+test=legacy",
      "+test=flags +seed=1",
      "+test=replay +case=workload +xcheck",
      "+test=replay +case=burst_reset +xcheck",
      "+test=replay +case=flags +xcheck"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "dpd_path",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpd_top.mk",
    "sdc": [
      "constraints/dpd_top.sdc"
    ]
  },
  "goal": {
    "figure": "path_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
