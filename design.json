{
  "top": "trsv",
  "files": [
    "rtl/trsv_accumulator.sv",
    "rtl/trsv_adder_tree.sv",
    "rtl/trsv_clock_gate.sv",
    "rtl/trsv_csr.sv",
    "rtl/trsv_factor_load.sv",
    "rtl/trsv_fp_add.sv",
    "rtl/trsv_fp_mul.sv",
    "rtl/trsv_gather.sv",
    "rtl/trsv_lane.sv",
    "rtl/trsv_regfile.sv",
    "rtl/trsv_regport.sv",
    "rtl/trsv_sequencer.sv",
    "rtl/trsv_sram_block.sv",
    "rtl/trsv_sram_index.sv",
    "rtl/trsv_sram_value.sv",
    "rtl/trsv_sram_vector.sv",
    "rtl/trsv_sync.sv",
    "rtl/trsv_vector_io.sv",
    "rtl/trsv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trsv_tb",
    "files": [
      "tb/trsv_latency_pkg.sv",
      "tb/trsv_memory_pkg.sv",
      "tb/trsv_idle_monitor.sv",
      "tb/trsv_reg_host.sv",
      "tb/trsv_port_checks.sv",
      "tb/trsv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=refill16",
      "+test=hazards",
      "+test=random",
      "+test=errors",
      "+test=fp",
      "+test=backpressure",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=ports"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/trsv_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/trsv_func.sdc",
      "constraints/trsv_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Caloocan-TRSV requirements",
      "Caloocan-TRSV architecture plan"
    ]
  }
}
