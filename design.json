{
  "top": "hjt_slice",
  "files": [
    "rtl/hjt_clock_gate.sv",
    "rtl/hjt_sram_256x128.sv",
    "rtl/hjt_rf_128x64.sv",
    "rtl/hjt_stream_in.sv",
    "rtl/hjt_gf32_mul.sv",
    "rtl/hjt_hash.sv",
    "rtl/hjt_order.sv",
    "rtl/hjt_bank.sv",
    "rtl/hjt_compactor.sv",
    "rtl/hjt_out_buffer.sv",
    "rtl/hjt_axil_regs.sv",
    "rtl/hjt_csr.sv",
    "rtl/hjt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    },
    {
      "port": "axil_clk",
      "period_ns": 2.439,
      "target_ns": 2.439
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
    "top": "hjt_slice_tb",
    "files": [
      "tb/hjt_ref_model.sv",
      "tb/hjt_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=latency",
      "+test=arbiter",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=backpressure",
      "+test=clear",
      "+test=errors",
      "+test=cases",
      "+test=probes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hjt_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hjt_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_build_keys_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multiplicador em Corpo Finito Utilizando Redes Neurais Discretas, section 4.1"
    ]
  }
}
