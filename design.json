{
  "top": "ddrs",
  "files": [
    "rtl/ddrs_pkg.sv",
    "rtl/ddrs_tables_pkg.sv",
    "rtl/ddrs_analysis_bank.sv",
    "rtl/ddrs_analysis_booth.sv",
    "rtl/ddrs_analysis_csa.sv",
    "rtl/ddrs_axil_slave.sv",
    "rtl/ddrs_band_rotate.sv",
    "rtl/ddrs_clock_gate.sv",
    "rtl/ddrs_control.sv",
    "rtl/ddrs_delay_accumulator.sv",
    "rtl/ddrs_delay_buffer.sv",
    "rtl/ddrs_dft8.sv",
    "rtl/ddrs_epoch.sv",
    "rtl/ddrs_frame_lock.sv",
    "rtl/ddrs_interpolator.sv",
    "rtl/ddrs_phase.sv",
    "rtl/ddrs_product.sv",
    "rtl/ddrs_register_file.sv",
    "rtl/ddrs_requant.sv",
    "rtl/ddrs_rotator.sv",
    "rtl/ddrs_shadow_word.sv",
    "rtl/ddrs_sincos.sv",
    "rtl/ddrs_sram.sv",
    "rtl/ddrs_subband_path.sv",
    "rtl/ddrs_synthesis_bank.sv",
    "rtl/ddrs_synthesis_compress.sv",
    "rtl/ddrs_synthesis_history.sv",
    "rtl/ddrs_synthesis_multiplier.sv",
    "rtl/ddrs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ddrs_tb",
    "files": [
      "tb/ddrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=zero_delay",
      "+test=band_edge",
      "+test=half_sample",
      "+test=reset_core",
      "+test=axil_handshake",
      "+test=commit_epoch",
      "+test=delay_limits",
      "+test=cadence",
      "+test=doppler",
      "+test=phase_edge",
      "+test=full_scale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddrs_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ddrs_flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
