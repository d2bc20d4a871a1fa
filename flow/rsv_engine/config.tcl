# DESIGN
set design_name rsv_engine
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
set func_sdc $flow_root/constraints/rsv_engine.func.sdc

# LIBRARIES
# The slices' abstract and timing views come from the slice's placed database.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set liberty_families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corners {slow SS typical TT fast FF}
set macro_masters {}
set slice_master rsv_slice
set slice_build_dir $build_root/rsv_slice
set slice_lef $slice_build_dir/rsv_slice.lef

# FLOORPLAN
# Two rows of three slices with the spine between them. The die width is three slices and two
# channels; the height follows from the aspect ratio, and the spine is what the slices leave of it.
set aspect_ratio 1.5
# The widest channel allowed: its 2.5 um of extra spine height are routing tracks the spine lacked at 8 um.
set channel_width 9.9
set slice_halo_y 0.54
# A margin at each end widens the die, and with the ratio held the spine grows by two thirds of the
# added width. At no margin the spine (59.8 um) routed east-west traffic at the edge of its capacity, and
# global route overflowed by 20 to 14,000 tracks from one placement to the next.
set end_margin 7.2
set site_name asap7sc7p5t
set repair_allowance 0.05

# M7 RESERVATION
# North-south bands from the die's west edge, kept free of every wire and via of the engine.
set band_width 8.0
set band_pitch 24.0
set band_layers {M7 V6 V7}

# POWER
# Rails and spine straps up to M6; M7 straps sit in the gaps between the bands, two pairs a gap, and
# cross the slices' M6 straps; M8 and M9 carry the mesh, and the M9 straps are the engine's supply
# pins. The spine's M5 and M6 straps stand at half the slice's M6 pitch, which halved the early drop.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set rail_width 0.018
set spine_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set spine_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
# The two pairs stand at the two ends of each gap between bands, so that no point of a slice lies more
# than about 6 um from a strap of either net: at 9.6 and 16.0 um the gap across a band was 17.6 um,
# and the slice's banks by it dropped 2.4% on VSS.
# M8 and M9 here repeat every 24 um; the straps between them come after placement (mesh.tcl).
set strap_m7 {width 0.544 spacing 2.4 pitch 24.0 offsets {8.6 20.5}}
set strap_m8 {width 1.6 spacing 4.4 pitch 24.0 offset 6.0}
set strap_m9 {width 1.6 spacing 10.4 pitch 24.0 offset 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# PINS
# Fabric ports on M7 along the south edge, between the bands and clear of the M7 straps; register
# and test ports on M4 along the spine's stretch of the west edge. The fabric ports keep to the middle
# 240 um, under the fabric end: spread over the whole edge, they drew the broadcast unit's storage
# out along it, and its read multiplexer missed by 260 ps.
set fabric_pin_layer M7
set fabric_pin_depth 0.256
set fabric_pin_clearance 0.096
set fabric_pin_span 240.0
set west_pin_layer M4
set west_pin_depth 0.288
set west_pin_margin 1.0
# The broadcast unit turns a returned row of eight fragments into two write beats of four pixels, so
# fragment i of the read return and pixel i mod 4 of the write stream share a lane. West to east: four
# lanes with the handshakes, addresses, clock and reset between the second and third.
set fabric_pin_groups {
  lane_0 {rdret_data[63:0] wr_data[63:0] rdret_data[319:256]}
  lane_1 {rdret_data[127:64] wr_data[127:64] rdret_data[383:320]}
  control {rdreq_valid rdreq_ready rdreq_addr rdreq_shape rdreq_tag clk rst_n
           rdret_valid rdret_ready rdret_tag wr_valid wr_ready wr_sop wr_eop wr_addr}
  lane_2 {rdret_data[191:128] wr_data[191:128] rdret_data[447:384]}
  lane_3 {rdret_data[255:192] wr_data[255:192] rdret_data[511:448]}
}
# North to south: the scan ports of the north row's slices, the register port, the engine's own test
# ports and chains, and the scan ports of the south row's slices.
set west_pin_groups {
  north_slices {scan_in[7:0] scan_out[7:0] scan_in[23:16] scan_out[23:16] scan_in[39:32] scan_out[39:32]}
  register {clk_reg rst_reg_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata}
  test {scan_en test_mode scan_in[78:48] scan_out[78:48]}
  south_slices {scan_in[15:8] scan_out[15:8] scan_in[31:24] scan_out[31:24] scan_in[47:40] scan_out[47:40]}
}

# PLACEMENT
set place_density 0.68
# Registers seeded under the pins of their write lane, by the bit index that the pattern captures.
set lane_registers {
  {^u_broadcast\.g_entry\[\d+\]\.row\[(\d+)\]}
  {^u_broadcast\.g_group\[\d+\]\.word\[(\d+)\]}
  {^u_broadcast\.out_data\[(\d+)\]}
  {^u_return_router\.beat_data\[(\d+)\]}
}
# Stretches of the spine (x in um) where the classifier and the rest of the broadcast unit start.
set spine_stretches {u_classifier {10 105} u_broadcast {120 340}}
set port_flop_rows 10
set corners_placement {slow fast}
set setup_target -35.0

# SCAN
# Chains 0..47 belong to the slices; the engine's own start at 48, 30 on clk and the last on clk_reg.
set scan_first_chain 48
set scan_domains {clk 30 clk_reg 1}
set scan_port_edge west
# Chains are cut in columns across the spine, 19 um wide, not in strips along it, so that each takes its
# flops from a few dozen clock leaves and can be put in leaf order after the tree without long jumps.
set scan_strip_edge south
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
# Trunks run on M4 to M7 in the spine; wires are priced at M5's resistance, not the platform's mean.
set min_clock_layer M4
set clock_wire_layer M5
set clock_names {clk clk_reg}
set slice_clock_prefix clock_slice
set slice_clock_slew 20.0
set slice_trim_buffer BUFx2_ASAP7_75t_R
set slice_trim_tolerance 15.0
set slice_trim_steps 12
set spine_delay_buffer BUFx12f_ASAP7_75t_L
set spine_delay_steps 4
# Sign-off holds the registers on port paths within 5% of the period (34.5 ps) of the mean clock arrival
# at every corner. The flow keeps them within the band limit once routed, and within the tree limit on
# placement parasitics, since routing moved the earliest of them by up to 4 ps (engine-route-6).
set port_band_limit 30.0
set port_band_tree_limit 24.0
# Input port registers get leaves of their own, which climb the tree until the registers stand the
# target ahead of the mean at the fast corner (ps), by at most the levels.
set port_register_target 8.0
set port_register_levels 3
set port_leaf_masters {8 BUFx4_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 32 BUFx12f_ASAP7_75t_L}
# A leaf that one more level takes beyond the tree limit is held back by delay buffers, about 12 ps each
# at the slow corner and 7 at the fast.
set port_trim_master BUFx2_ASAP7_75t_R
set port_trim_steps 3

# TIMING REPAIR
# Repair sees func and shift at once: scan enable and test mode are free of their case analysis there,
# and sign-off holds them in each mode.
set mode_ports [list $scan_enable_port $scan_test_mode_port]
set setup_margin 0
# Timed flat, hold into the column stages from the slices read up to 15 ps worse than through the
# slices' timing views, so the engine keeps more in hand.
set hold_margin 10
# The scan chains join neighbours under a 450 ps tree, whose derates leave over 5,000 shift paths short
# of hold; at the default cap of a fifth of the cells, hold repair stopped with 900 ps of them left.
set hold_buffer_percent 35
set cts_setup_target -20
set route_setup_target -10
# The ECO stage aims past zero: the flow's extraction and sign-off's disagreed by up to 7 ps on the
# routed engine (engine-route-1), either way round.
set eco_setup_margin 5
# The read-return inputs are held to more setup in the ECO stage than the rest, since sign-off's extraction
# reads their M7 run from the pin up to 14 ps slower; a hold buffer taken off one may cost up to 20 ps of hold
# at the fast corner, and 35 ps must stay.
set input_setup_goal 25.0
set hold_buffer_fast_delay 20.0
set input_hold_keep 35.0
# Asynchronous reset inputs whose paths to the synchronisers the ECO stage shortens (eco.tcl): rst_n,
# which crosses a slice. rst_reg_n enters at the west end beside its synchronisers, 180 ps inside its bound.
set reset_ports {rst_n}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# M4 and M6 carry no cell pins, and the spine's east-west traffic needs them nearly whole.
set global_route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.15 M6 0.1 M7 0.0}
set extraction_rules $platform_dir/rcx_patterns.rules

# FILL
set filler_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}
set physical_masters [concat $tap_master $filler_masters]
