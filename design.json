{
  "top": "dce",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/dce.sv",
    "rtl/dce_buffer.sv",
    "rtl/dce_compare_slot.sv",
    "rtl/dce_encode.sv",
    "rtl/dce_hash.sv",
    "rtl/dce_history.sv",
    "rtl/dce_input.sv",
    "rtl/dce_output.sv",
    "rtl/dce_packer.sv",
    "rtl/dce_regs.sv",
    "rtl/dce_regs_core.sv",
    "rtl/dce_select.sv",
    "rtl/dce_slot_alloc.sv",
    "rtl/dce_tag_pipe.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x32.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dce_tb",
    "files": [
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=first_writes",
      "+test=tables",
      "+test=framing",
      "+test=gaps",
      "+test=resets",
      "+test=reset_commands",
      "+test=reset_edges",
      "+test=counters",
      "+test=matches",
      "+test=conflicts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Throughput CAM Based On Search and Shift Mechanism, section III (staged tag search)"
    ]
  }
}
