# DESIGN
set design_name rsv_slice
set thread_count 8

# PATHS
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
if {[info exists ::env(BUILD)]} {
  set build_root [file normalize $::env(BUILD)]
} else {
  set build_root $flow_root/build
}
set build_dir $build_root/$design_name
set lib_dir $build_root/lib
set common_dir $flow_root/flow/common
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist $build_dir/synth.v
set func_sdc $flow_root/constraints/rsv_slice.func.sdc

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set liberty_families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corners {slow SS typical TT fast FF}
set bank_master fakeram7_128x64
set queue_master fakeram7_256x32
set macro_masters [list $bank_master $queue_master]

# FLOORPLAN
# Utilization counts standard cells, taps and macros over the core. The scan swap's growth is counted
# exactly from the cell views; the allowance covers what placement then adds (timing-driven sizing,
# repair_design's buffers), 1.7% of the scan netlist's cell area on the first placed run.
set aspect_ratio 1.2
set core_utilization 0.63
set repair_allowance 0.017
set core_margin 0.54
set site_name asap7sc7p5t

# MACROS
set macro_halo_x 2.16
set macro_halo_y 1.08
set queue_channel 20.0

# PINS
# Pins alternate between M3 and M5 at 0.144 um, four M3 tracks or three M5 tracks, so each layer
# carries a pin every 0.288 um.
set pin_layers {M3 M5}
set pin_pitch 0.144
set pin_depth 0.288
set pin_groups_west {tile}
set pin_groups_middle {cfg clock test load}
set pin_groups_east {pix}
set pin_group_ports {
  tile {tile_valid tile_ready tile_sop tile_eop tile_data}
  pix {pix_valid pix_ready pix_sop pix_eop pix_slot pix_data}
  cfg {cfg_valid cfg_addr cfg_data}
  load {occ_retire}
  test {scan_en test_mode scan_in scan_out}
  clock {clk rst_n}
}

# POWER
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set rail_width 0.018
set core_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set core_strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 5.4}
set sram_strap_m5 {width 0.12 spacing 0.072 pitch 4.0 offset 1.0}
set sram_grid_halo 0.5

# PLACEMENT
set place_density 0.62
set corners_placement {slow fast}
set placed_setup_target -35

# SCAN
set scan_chain_count 8
set scan_chain_max_flops 1500
set scan_enable_port scan_en
set scan_test_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_sync_pattern {*sync_stage*}
set scan_enable_fanout 24
set scan_tree_buffer BUFx4_ASAP7_75t_R
set scan_end_buffer BUFx2_ASAP7_75t_R
set scan_end_inverter INVx2_ASAP7_75t_R
set scan_output_inverter INVx1_ASAP7_75t_R

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
