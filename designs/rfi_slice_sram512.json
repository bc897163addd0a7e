{
  "top": "rfi_slice",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x64.v",
    "rtl/sine_rom.v",
    "rtl/mult_lane.v",
    "rtl/lane_array.v",
    "rtl/operand_xbar.v",
    "rtl/sum_tree.v",
    "rtl/reciprocal.v",
    "rtl/state_init.v",
    "rtl/update_seq.v",
    "rtl/beam_in.v",
    "rtl/steering.v",
    "rtl/clean_out.v",
    "rtl/beamlet_pipe.v",
    "rtl/ahb_slave.v",
    "rtl/ahb_bridge.v",
    "rtl/reg_file.v",
    "rtl/rfi_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_resetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfi_slice_tb",
    "files": [
      "tb/rfi_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arrivals",
      "+test=contract",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=banks",
      "+test=ceiling",
      "+test=negalpha",
      "+test=registers",
      "+test=init",
      "+test=forgetting",
      "+test=floor +then=freeze_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "RFI_SRAM512"
  ]
}
