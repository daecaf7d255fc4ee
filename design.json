{
  "top": "guadiana_ioc",
  "files": [
    "rtl/ioc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/tag_bank.sv",
    "rtl/data_bank.sv",
    "rtl/csr_port.sv",
    "rtl/csr_block.sv",
    "rtl/tag_ecc_encode.sv",
    "rtl/tag_ecc_check.sv",
    "rtl/tag_path.sv",
    "rtl/data_slice.sv",
    "rtl/dev_port.sv",
    "rtl/xlat_table.sv",
    "rtl/host_tracker.sv",
    "rtl/drain_seq.sv",
    "rtl/pipe_ctrl.sv",
    "rtl/guadiana_ioc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.142857,
      "target_ns": 1.142857
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "guadiana_ioc_tb",
    "files": [
      "tb/ioc_bench_pkg.sv",
      "tb/models/fakeram7_128x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/ioc_ref_model.sv",
      "tb/guadiana_ioc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=misses",
      "+test=fill_error",
      "+test=snoops",
      "+test=shootdown",
      "+test=flush",
      "+test=realloc",
      "+test=tag_ecc",
      "+test=resets",
      "+test=random +seed=1",
      "+test=model_cases,review_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ioc_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the LEON3 MMU data cache (GRLIB)"
    ]
  }
}
