{
  "top": "honeyguide_rch",
  "files": [
    "build/eco/src/rtl/honeyguide_rch_pkg.sv",
    "build/eco/src/rtl/ahb.sv",
    "build/eco/src/rtl/blanker.sv",
    "build/eco/src/rtl/booth_multiplier.sv",
    "build/eco/src/rtl/bridge.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_regions.sv",
    "build/eco/src/rtl/complex_multiplier.sv",
    "build/eco/src/rtl/compressor.sv",
    "build/eco/src/rtl/compressor_4to2.sv",
    "build/eco/src/rtl/delay_line.sv",
    "build/eco/src/rtl/detector.sv",
    "build/eco/src/rtl/fft.sv",
    "build/eco/src/rtl/fft_butterfly.sv",
    "build/eco/src/rtl/fft_twiddle.sv",
    "build/eco/src/rtl/filterbank.sv",
    "build/eco/src/rtl/filterbank_branch.sv",
    "build/eco/src/rtl/framer.sv",
    "build/eco/src/rtl/full_adder.sv",
    "build/eco/src/rtl/half_adder.sv",
    "build/eco/src/rtl/honeyguide_rch.sv",
    "build/eco/src/rtl/log_power.sv",
    "build/eco/src/rtl/notch.sv",
    "build/eco/src/rtl/prefix_adder.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/split.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/stream.sv",
    "build/eco/src/rtl/sync_bits.sv",
    "build/eco/src/rtl/three_operand_adder.sv",
    "build/eco/src/rtl/twiddle_table_fft.sv",
    "build/eco/src/rtl/twiddle_table_split.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_xport",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_xport_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "honeyguide_rch_tb",
    "files": [
      "build/eco/src/tb/honeyguide_rch_tb_pkg.sv",
      "build/eco/src/tb/honeyguide_rch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_dsp",
      "+test=reset_ahb",
      "+test=reset_xport",
      "+test=stop_restart",
      "+test=backpressure",
      "+test=history",
      "+test=tones",
      "+test=fullscale",
      "+test=impulses",
      "+test=detector",
      "+test=mapping"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/honeyguide_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
