{
  "top": "rsv_engine",
  "files": [
    "rtl/rsv_pkg.sv",
    "rtl/rsv_sync.sv",
    "rtl/rsv_reset_sync.sv",
    "rtl/rsv_clock_gate.sv",
    "rtl/rsv_bank_ram.sv",
    "rtl/rsv_queue_ram.sv",
    "rtl/rsv_slice_cfg.sv",
    "rtl/rsv_edge_test.sv",
    "rtl/rsv_tap_select.sv",
    "rtl/rsv_mac.sv",
    "rtl/rsv_normalize.sv",
    "rtl/rsv_scheduler.sv",
    "rtl/rsv_masks.sv",
    "rtl/rsv_fill.sv",
    "rtl/rsv_drain.sv",
    "rtl/rsv_slice.sv",
    "rtl/rsv_skid.sv",
    "rtl/rsv_port_fifo.sv",
    "rtl/rsv_cdc_fifo.sv",
    "rtl/rsv_reg_port.sv",
    "rtl/rsv_regs.sv",
    "rtl/rsv_classifier.sv",
    "rtl/rsv_walker.sv",
    "rtl/rsv_distributor.sv",
    "rtl/rsv_return_router.sv",
    "rtl/rsv_broadcast.sv",
    "rtl/rsv_write_merge.sv",
    "rtl/rsv_column_stage.sv",
    "rtl/rsv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsv_engine_tb",
    "files": [
      "tb/rsv_case_image.sv",
      "tb/rsv_fabric_model.sv",
      "tb/rsv_reg_host.sv",
      "tb/rsv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=band",
      "+test=random",
      "+test=alledge",
      "+test=edges",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=config",
      "+test=regs",
      "+test=split"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rsv_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "rsv_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsv_engine/config.tcl",
    "sdc": [
      "constraints/rsv_engine.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "ASTRON dp_components dp_block_gen (framed stream)",
      "Funbase IP library cdc_fifo_ctrl (Gray-coded FIFO controller)"
    ]
  }
}
