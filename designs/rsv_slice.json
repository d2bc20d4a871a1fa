{
  "top": "rsv_slice",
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
    "rtl/rsv_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsv_slice_tb",
    "files": [
      "tb/rsv_case_image.sv",
      "tb/rsv_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=tiny",
      "+test=edges",
      "+test=alledge",
      "+test=random",
      "+test=band",
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=split",
      "+test=turn"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rsv_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsv_slice/config.tcl",
    "sdc": [
      "constraints/rsv_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
