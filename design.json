{
  "top": "erica_pb",
  "files": [
    "rtl/erica_pb_pkg.sv",
    "rtl/erica_pb_alloc.sv",
    "rtl/erica_pb_bank_array.sv",
    "rtl/erica_pb_bank_ram.sv",
    "rtl/erica_pb_check.sv",
    "rtl/erica_pb_clock_gate.sv",
    "rtl/erica_pb_crossbar.sv",
    "rtl/erica_pb_decoder.sv",
    "rtl/erica_pb_dir_ram.sv",
    "rtl/erica_pb_directory.sv",
    "rtl/erica_pb_lowest_two.sv",
    "rtl/erica_pb_matcher.sv",
    "rtl/erica_pb_quarantine.sv",
    "rtl/erica_pb_read_port.sv",
    "rtl/erica_pb_refcount.sv",
    "rtl/erica_pb_regs.sv",
    "rtl/erica_pb_reset_sync.sv",
    "rtl/erica_pb_ring_node.sv",
    "rtl/erica_pb_sync2.sv",
    "rtl/erica_pb_write_port.sv",
    "rtl/erica_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erica_pb_tb",
    "files": [
      "tb/erica_pb_model.sv",
      "tb/erica_pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=peak",
      "+test=merge",
      "+test=alloc",
      "+test=overread",
      "+test=parity",
      "+test=fill",
      "+test=core_reset",
      "+test=ring",
      "+test=dircollide",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/erica_pb_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/erica_pb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_served_read_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Register File Characterization (F-RISC/G, Chapter Three)",
      "A 4R2W Register File for a 2.3GHz Wire-Speed POWER Processor with Double-Pumped Write Operation (ISSCC 2011, paper 14.2)"
    ]
  }
}
