{
  "top": "centaurus_te",
  "files": [
    "build/rev4/tree/rtl/te_clock_gate.sv",
    "build/rev4/tree/rtl/te_clock_mux.sv",
    "build/rev4/tree/rtl/te_sync.sv",
    "build/rev4/tree/rtl/te_sram_2clk.sv",
    "build/rev4/tree/rtl/te_trace_fifo.sv",
    "build/rev4/tree/rtl/te_capture.sv",
    "build/rev4/tree/rtl/te_atom_packer.sv",
    "build/rev4/tree/rtl/te_addr_compressor.sv",
    "build/rev4/tree/rtl/te_assembler.sv",
    "build/rev4/tree/rtl/te_slice.sv",
    "build/rev4/tree/rtl/te_clocks.sv",
    "build/rev4/tree/rtl/te_regs.sv",
    "build/rev4/tree/rtl/te_funnel.sv",
    "build/rev4/tree/rtl/te_export.sv",
    "build/rev4/tree/rtl/centaurus_te.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_quarter_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "centaurus_te_tb",
    "files": [
      "build/rev4/tree/tb/centaurus_te_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=overflow",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_quarter",
      "+test=enable",
      "+test=latency",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev4/tree/model/te_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_export_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
