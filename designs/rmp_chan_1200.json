{
  "top": "rmp_chan",
  "files": [
    "rtl/rmp_pkg.sv",
    "rtl/chan_addr_map.sv",
    "rtl/chan_cmd_out.sv",
    "rtl/chan_completion.sv",
    "rtl/chan_config.sv",
    "rtl/chan_copy_engine.sv",
    "rtl/chan_device_remap.sv",
    "rtl/chan_ingress.sv",
    "rtl/chan_row_remap.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_256x32.sv",
    "rtl/mem_64x28.sv",
    "rtl/reset_sync.sv",
    "rtl/rmp_chan.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rmp_tb",
    "files": [
      "rtl/mem_256x64.sv",
      "rtl/rmp_top.sv",
      "rtl/sync_cell.sv",
      "rtl/top_admit.sv",
      "rtl/top_apb.sv",
      "rtl/top_bitmap.sv",
      "rtl/top_chanq.sv",
      "rtl/top_config.sv",
      "rtl/top_decode.sv",
      "rtl/top_dispatch.sv",
      "rtl/top_hold.sv",
      "rtl/top_ingress.sv",
      "rtl/top_migrate.sv",
      "rtl/top_walker.sv",
      "model/rmp_model.sv",
      "tests/cases/rmp_cases.sv",
      "tb/rmp_ing_bfm.sv",
      "tb/rmp_sch_bfm.sv",
      "tb/rmp_apb_bfm.sv",
      "tb/rmp_scoreboard.sv",
      "tb/rmp_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=migration",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=starved",
      "+test=decode",
      "+test=tables",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=open_writes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rmp_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rmp_chan.func.sdc"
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
