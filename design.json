{
  "top": "orthite_hdr",
  "files": [
    "rtl/orthite_pkg.sv",
    "rtl/orthite_clock_gate.sv",
    "rtl/orthite_cross_power.sv",
    "rtl/orthite_fft.sv",
    "rtl/orthite_fft_stage.sv",
    "rtl/orthite_fft_twiddle.sv",
    "rtl/orthite_fft_twiddle8.sv",
    "rtl/orthite_hdr.sv",
    "rtl/orthite_input.sv",
    "rtl/orthite_output.sv",
    "rtl/orthite_peak.sv",
    "rtl/orthite_regs.sv",
    "rtl/orthite_reset_sync.sv",
    "rtl/orthite_row_reader.sv",
    "rtl/orthite_rsqrt_rom.sv",
    "rtl/orthite_sram.sv",
    "rtl/orthite_sync.sv",
    "rtl/orthite_transpose.sv",
    "rtl/orthite_warp_blend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.627,
      "target_ns": 11.627
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orthite_hdr_tb",
    "files": [
      "tb/orthite_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=reset_min +seed=5 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +seed=6",
      "+test=framing",
      "+test=settings",
      "+test=extremes",
      "+test=apb",
      "+test=pauses_and_reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orthite_model/tile.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/orthite_hdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
