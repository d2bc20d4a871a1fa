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
# The outline was frozen at RTL freeze with 438 rows (die 143.208 x 119.340 um). Later RTL changes keep it,
# and the utilization follows from the budget below; the engine's outline is built from this one.
set frozen_row_count 438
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
# The slice is fed only where the engine's straps above cross its M6 straps, up to 17.6 um apart, and each
# bank draws 1.5 mW: with 0.288 um M6 at 10.8 um and 0.12 um M5 over the banks the east banks dropped
# 4.1% (VDD) against the slice's 1.0%. M6 may be 0.64 um wide at most, so the M6 straps are 0.576 um at
# half the pitch, and the banks' M5 0.312 um.
set core_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set core_strap_m6 {width 0.576 spacing 0.096 pitch 5.4 offset 2.7}
set sram_strap_m5 {width 0.312 spacing 0.072 pitch 4.0 offset 1.0}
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

# PORT BUFFERS
set port_buffer_master BUFx2_ASAP7_75t_R

# CLOCK TREE
# The platform prices every clock wire at one mean of its layers, 51 ohm/um; the tree's trunks run on M4
# to M6, and M5 has 19.
set min_clock_layer M4
set clock_wire_layer M5
set macro_clock_prefix clock_macro
# The SRAMs need 50 ps of hold on every input and have some 300 ps of setup slack there, so each takes
# its clock from the tree at least 15 ps ahead of the registers round it.
set macro_clock_lead 15

# TIMING REPAIR
# Repair sees func and shift at once: scan enable and test mode are free of their case analysis there,
# and sign-off fixes them in each mode. Hold inside the slice reads 4 to 6 ps worse in the engine's flat
# timing than alone, so repair keeps 8.
set mode_ports [list $scan_enable_port $scan_test_mode_port]
set setup_margin 0
set hold_margin 8
set cts_setup_target -20
set route_setup_target -10

# ROUTING
# With no adjustment the global routes fill 15% of M2, 25% of M3, 32% of M4, 18% of M5 and 25% of M6, and
# the detailed router closes in a few passes. The tightest gcells, at 26 to 46 um east and 22 to 40 um
# north, lie over the tile side's OA332, OA331 and AND5 cells and the hold buffers of its scan chains:
# heavier adjustments (0.4 on M2, 0.25 on M3 and M4) left one or two gcell edges over after the repair
# on global routes, so the lower layers keep a fifth to a third of their tracks in hand only.
set min_routing_layer M2
set max_routing_layer M6
set global_route_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.15 M6 0.15}
set extraction_rules $platform_dir/rcx_patterns.rules

# FILL
# A gap takes fill of its neighbours' threshold voltage, so each flavour of the netlist has its set.
set filler_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}
set physical_masters [concat $tap_master $filler_masters]
