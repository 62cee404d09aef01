{
  "top": "kiowa_rgbir",
  "files": [
    "build/rev3/src/rtl/kr_sync.sv",
    "build/rev3/src/rtl/kr_reset_sync.sv",
    "build/rev3/src/rtl/kr_clock_gate.sv",
    "build/rev3/src/rtl/kr_sram_512x32.sv",
    "build/rev3/src/rtl/kr_csr.sv",
    "build/rev3/src/rtl/kr_stream_in.sv",
    "build/rev3/src/rtl/kr_line_buffer.sv",
    "build/rev3/src/rtl/kr_tentative.sv",
    "build/rev3/src/rtl/kr_guided_filter.sv",
    "build/rev3/src/rtl/kr_matrix_store.sv",
    "build/rev3/src/rtl/kr_unmix.sv",
    "build/rev3/src/rtl/kr_resample.sv",
    "build/rev3/src/rtl/kiowa_rgbir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "kiowa_rgbir_tb",
    "files": [
      "build/rev3/src/tb/kiowa_rgbir_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev3/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=commit",
      "+test=edges",
      "+test=noise",
      "+test=thresholds",
      "+test=back_to_back",
      "+test=malformed",
      "+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_traffic +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_traffic +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev3/src/model/kiowa_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
