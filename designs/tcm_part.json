{
  "top": "tcm_part",
  "files": [
    "rtl/tcm_part.v",
    "rtl/tcm_crossbar.v",
    "rtl/tcm_lane_select.v",
    "rtl/tcm_bank.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcm_tb",
    "files": [
      "rtl/tcm_top.v",
      "rtl/tcm_scheduler.v",
      "rtl/tcm_request.v",
      "rtl/tcm_address.v",
      "rtl/tcm_lane_address.v",
      "rtl/tcm_hash.v",
      "rtl/tcm_match.v",
      "rtl/tcm_pass.v",
      "rtl/tcm_grant.v",
      "rtl/tcm_dma.v",
      "rtl/tcm_scalar.v",
      "rtl/tcm_merge.v",
      "rtl/tcm_merge_column.v",
      "rtl/tcm_load.v",
      "rtl/tcm_regfile.v",
      "rtl/tcm_register_port.v",
      "rtl/tcm_sync.v",
      "rtl/tcm_reset_sync.v",
      "tb/fakeram7_256x34.v",
      "tb/tcm_model.sv",
      "tb/tcm_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part_nw",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=gather",
      "+test=dma",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_rp",
      "+test=reset_cold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tcm_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcm_part/config.mk",
    "sdc": [
      "constraints/tcm_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
