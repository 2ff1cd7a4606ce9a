{
  "top": "zpe",
  "files": [
    "rtl/zpe_pkg.sv",
    "rtl/zpe_clock_gate.sv",
    "rtl/zpe_booth_recoder.sv",
    "rtl/zpe_csa.sv",
    "rtl/zpe_leading_zeros.sv",
    "rtl/zpe_lane.sv",
    "rtl/zpe_tile.sv",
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
    "rtl/zpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 1.8182,
      "target_ns": 1.8182
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zpe_tb",
    "files": [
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
      "+test=byte_lanes",
      "+test=ahb +period_ns=0.9091"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/zpe_model.py",
  "macros": [
    "fakeram_256x128",
    "zpe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
