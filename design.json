{
  "top": "rsv_top",
  "files": [
    "rtl/common/rsv_pkg.sv",
    "rtl/common/rsv_bank_ram.sv",
    "rtl/common/rsv_clock_gate.sv",
    "rtl/slc/rsv_fp16_add.sv",
    "rtl/slc/rsv_fp16_round.sv",
    "rtl/slc/rsv_slc.sv",
    "rtl/slc/rsv_slc_arbiter.sv",
    "rtl/slc/rsv_slc_bank.sv",
    "rtl/slc/rsv_slc_drain.sv",
    "rtl/slc/rsv_slc_fp_channel.sv",
    "rtl/slc/rsv_slc_lane.sv",
    "rtl/slc/rsv_slc_readahead.sv",
    "rtl/slc/rsv_slc_resolve.sv",
    "rtl/slc/rsv_slc_unorm.sv",
    "rtl/sch/rsv_sch.sv",
    "rtl/sch/rsv_sch_dest_calc.sv",
    "rtl/sch/rsv_sch_pick.sv",
    "rtl/sch/rsv_sch_read_gen.sv",
    "rtl/sch/rsv_sch_region_table.sv",
    "rtl/sch/rsv_sch_region_walk.sv",
    "rtl/sch/rsv_sch_req_queue.sv",
    "rtl/sch/rsv_sch_write_stage.sv",
    "rtl/top/rsv_top.sv",
    "rtl/top/rsv_top_decoder.sv",
    "rtl/top/rsv_top_l2_request.sv",
    "rtl/top/rsv_top_l2_return.sv",
    "rtl/top/rsv_top_reset.sv",
    "rtl/top/rsv_top_write_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsv_tb",
    "files": [
      "model/rsv_model_pkg.sv",
      "tb/rsv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=matrix",
      "+test=fp16",
      "+test=credits",
      "+test=backpressure",
      "+test=latency",
      "+test=config",
      "+test=queue",
      "+test=reset",
      "+test=regions"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsv_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.v"
    },
    {
      "name": "rsv_slc"
    },
    {
      "name": "rsv_sch"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsv_top/config.mk",
    "sdc": [
      "constraints/rsv_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}