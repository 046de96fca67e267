{
  "top": "rfe_top",
  "files": [
    "rtl/lib/rfe_pkg.sv",
    "rtl/lib/rfe_clock_gate.sv",
    "rtl/lib/rfe_reset_sync.sv",
    "rtl/lib/rfe_sync.sv",
    "rtl/tile/rfe_block_eval.sv",
    "rtl/tile/rfe_setup.sv",
    "rtl/tile/rfe_coarse.sv",
    "rtl/tile/rfe_record_queue.sv",
    "rtl/tile/rfe_fetch.sv",
    "rtl/tile/rfe_attr_buffer.sv",
    "rtl/tile/rfe_link_out.sv",
    "rtl/tile/rfe_tile.sv",
    "rtl/top/rfe_apb_regs.sv",
    "rtl/top/rfe_cfg_cdc.sv",
    "rtl/top/rfe_column_cfg.sv",
    "rtl/top/rfe_link_in.sv",
    "rtl/top/rfe_distribute.sv",
    "rtl/top/rfe_release.sv",
    "rtl/top/rfe_pending.sv",
    "rtl/top/rfe_record_control.sv",
    "rtl/top/rfe_record_xbar.sv",
    "rtl/top/rfe_fetch_arbiter.sv",
    "rtl/top/rfe_fetch_xbar.sv",
    "rtl/top/rfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfe_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/rfe_model.sv",
      "tb/rfe_stimulus.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=peak",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=order",
      "+test=wake",
      "+test=release",
      "+test=walk_rate",
      "+test=reset_ports +then=reset_commit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rfe_model.sv",
  "macros": [
    "rfe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfe_top/config.mk",
    "sdc": [
      "constraints/rfe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
