{
  "top": "spe",
  "files": [
    "rtl/spe_pkg.sv",
    "rtl/spe.sv",
    "rtl/spe_axi_regs.sv",
    "rtl/spe_butterfly.sv",
    "rtl/spe_complex_multiplier.sv",
    "rtl/spe_decimator.sv",
    "rtl/spe_detector.sv",
    "rtl/spe_fft.sv",
    "rtl/spe_loader.sv",
    "rtl/spe_overlap_buffer.sv",
    "rtl/spe_pass_sequencer.sv",
    "rtl/spe_reset_sync.sv",
    "rtl/spe_scheduler.sv",
    "rtl/spe_unload_reader.sv",
    "rtl/sky130/spe_clock_gate.sv",
    "rtl/sky130/spe_sram_256x32.sv",
    "rtl/sky130/spe_sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 26.667,
      "target_ns": 26.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spe_tb",
    "files": [
      "tb/spe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=onebin",
      "+test=sizes_a",
      "+test=sizes_b",
      "+test=two_due",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=backpressure",
      "+test=tables",
      "+test=config_change",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/spe_func.sdc"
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
