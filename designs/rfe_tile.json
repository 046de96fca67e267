{
  "top": "rfe_tile",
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
    "rtl/tile/rfe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rfe_tb",
    "files": [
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
      "rtl/top/rfe_top.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/rfe_model.sv",
      "tb/rfe_stimulus.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
      "+test=walk_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rfe_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfe_tile/config.mk",
    "sdc": [
      "constraints/rfe_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
