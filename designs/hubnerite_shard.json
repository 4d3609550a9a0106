{
  "top": "hubnerite_shard",
  "files": [
    "rtl/hubnerite_pkg.sv",
    "rtl/common/*.sv",
    "rtl/shard/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hubnerite_dir_tb",
    "files": [
      "rtl/top/*.sv",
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
    ],
    "instance": "dut.u_shard0"
  },
  "spec": "doc/specification.rst",
  "model": "model/directory_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hubnerite_shard/config.mk",
    "sdc": [
      "constraints/hubnerite_shard.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
