rtl/rsv_pkg.sv
rtl/rsv_sync.sv
rtl/rsv_reset_sync.sv
rtl/rsv_clock_gate.sv
rtl/rsv_skid.sv
rtl/rsv_port_fifo.sv
rtl/rsv_cdc_fifo.sv
rtl/rsv_reg_port.sv
rtl/rsv_regs.sv
rtl/rsv_classifier.sv
rtl/rsv_walker.sv
rtl/rsv_distributor.sv
rtl/rsv_return_router.sv
rtl/rsv_broadcast.sv
rtl/rsv_write_merge.sv
rtl/rsv_column_stage.sv
rtl/rsv_masks.sv
rtl/rsv_fill.sv
rtl/rsv_edge_test.sv
rtl/rsv_tap_select.sv
rtl/rsv_scheduler.sv
rtl/rsv_mac.sv
rtl/rsv_normalize.sv
rtl/rsv_drain.sv
rtl/rsv_slice_cfg.sv
rtl/rsv_bank_ram.sv
rtl/rsv_queue_ram.sv
rtl/rsv_slice.sv
rtl/rsv_engine.sv
macros/fakeram7_128x64.sv
macros/fakeram7_256x32.sv
tb/rsv_case_image.sv
tb/rsv_fabric_model.sv
tb/rsv_reg_host.sv
tb/rsv_engine_tb.sv
