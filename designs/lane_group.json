{
  "top": "lane_group",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane_group/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "grp_clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "core_clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "grp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thrasher_ed_tb",
    "files": [
      "rtl/top/*.sv",
      "model/thrasher_ed_model_pkg.sv",
      "tb/axi_lite_if.sv",
      "tb/axi_lite_master_pkg.sv",
      "tb/thrasher_ed_tb_if.sv",
      "tb/thrasher_ed_tb_pkg.sv",
      "tb/thrasher_ed_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=slow",
      "+test=skew",
      "+test=aperture",
      "+test=switch",
      "+test=resets",
      "+test=errors",
      "+test=dup_marker",
      "+test=lock_time",
      "+test=capture",
      "+test=registers",
      "+test=rate_skew"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/lane_group.tcl",
    "sdc": [
      "constraints/lane_group_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
