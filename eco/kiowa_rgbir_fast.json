{
  "top": "kiowa_rgbir",
  "files": [
    "build/fast/src/rtl/kr_sync.sv",
    "build/fast/src/rtl/kr_reset_sync.sv",
    "build/fast/src/rtl/kr_clock_gate.sv",
    "build/fast/src/rtl/kr_sram_512x32.sv",
    "build/fast/src/rtl/kr_csr.sv",
    "build/fast/src/rtl/kr_stream_in.sv",
    "build/fast/src/rtl/kr_line_buffer.sv",
    "build/fast/src/rtl/kr_tentative.sv",
    "build/fast/src/rtl/kr_guided_filter.sv",
    "build/fast/src/rtl/kr_matrix_store.sv",
    "build/fast/src/rtl/kr_unmix.sv",
    "build/fast/src/rtl/kr_resample.sv",
    "build/fast/src/rtl/kiowa_rgbir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/fast/src/tb/kiowa_rgbir_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fast/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=commit",
      "+test=edges",
      "+test=noise +then=covariance_carry",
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
  "model": "build/fast/src/model/kiowa_model.py",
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
