{
  "top": "hubnerite_dir",
  "files": [
    "rtl/hubnerite_pkg.sv",
    "rtl/common/*.sv",
    "rtl/shard/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "hubnerite_dir_tb",
    "files": [
      "tb/hubnerite_tb_pkg.sv",
      "tb/line_ledger.sv",
      "tb/pipeline_model.sv",
      "tb/register_initiator.sv",
      "tb/hubnerite_dir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/directed_stimulus.hex",
      "tests/cases/directed_expected.hex",
      "tests/cases/ecc_stimulus.hex",
      "tests/cases/ecc_expected.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=latency",
      "+test=throughput",
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=collisions",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=queues",
      "+test=locks",
      "+test=cleared_ways"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/directory_model.py",
  "macros": [
    "fakeram7_256x32",
    "hubnerite_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hubnerite_dir/config.mk",
    "sdc": [
      "constraints/hubnerite_dir.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
