{
  "top": "zpe_tile",
  "files": [
    "rtl/zpe_pkg.sv",
    "rtl/zpe_clock_gate.sv",
    "rtl/zpe_booth_recoder.sv",
    "rtl/zpe_csa.sv",
    "rtl/zpe_leading_zeros.sv",
    "rtl/zpe_lane.sv",
    "rtl/zpe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": null,
  "bench": {
    "top": "zpe_tb",
    "files": [
      "rtl/zpe_sync.sv",
      "rtl/zpe_sram.sv",
      "rtl/zpe_reset.sv",
      "rtl/zpe_ahb.sv",
      "rtl/zpe_commit.sv",
      "rtl/zpe_apply.sv",
      "rtl/zpe_status.sv",
      "rtl/zpe_bias.sv",
      "rtl/zpe_bind.sv",
      "rtl/zpe_prim.sv",
      "rtl/zpe_bins.sv",
      "rtl/zpe_request.sv",
      "rtl/zpe_launch.sv",
      "rtl/zpe_credit.sv",
      "rtl/zpe_sideband.sv",
      "rtl/zpe.sv",
      "tb/zpe_tb_pkg.sv",
      "tb/zpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=formats",
      "+test=bias",
      "+test=bins",
      "+test=config",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=ahb",
      "+test=byte_lanes"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_r0_c0"
  },
  "spec": "doc/plan.rst",
  "model": "model/zpe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zpe_tile_func.sdc"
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
