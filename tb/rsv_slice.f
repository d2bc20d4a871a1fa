rtl/rsv_pkg.sv
rtl/rsv_sync.sv
rtl/rsv_clock_gate.sv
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
macros/fakeram7_128x64.sv
macros/fakeram7_256x32.sv
tb/rsv_case_image.sv
tb/rsv_slice_tb.sv
