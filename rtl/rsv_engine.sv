// Fisher-RSV resolve engine: the spine around six slices.
module rsv_engine
  import rsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // read requests
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [39:0]  rdreq_addr,
  output logic [19:0]  rdreq_shape,
  output logic [7:0]   rdreq_tag,

  // read returns
  input  logic         rdret_valid,
  output logic         rdret_ready,
  input  logic [511:0] rdret_data,
  input  logic [7:0]   rdret_tag,

  // write stream
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_sop,
  output logic         wr_eop,
  output logic [39:0]  wr_addr,
  output logic [255:0] wr_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [78:0]  scan_in,
  output logic [78:0]  scan_out
);

  localparam int COLUMNS = SLICES / 2;

  // RESETS
  logic core_rst_n;
  logic core_reg_rst_n;
  logic port_rst_n;
  logic port_core_rst_n;
  logic core_reset_seen_n;
  logic port_reset_seen_n;

  rsv_reset_sync u_reset_core (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  rsv_reset_sync u_reset_core_port (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (core_reg_rst_n)
  );

  rsv_reset_sync u_reset_port (
    .clk         (clk_reg),
    .test_mode   (test_mode),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (port_rst_n)
  );

  rsv_reset_sync u_reset_port_core (
    .clk         (clk_reg),
    .test_mode   (test_mode),
    .rst_async_n (rst_n),
    .rst_sync_n  (port_core_rst_n)
  );

  assign core_reset_seen_n = core_rst_n & core_reg_rst_n;
  assign port_reset_seen_n = port_rst_n & port_core_rst_n;

  // REGISTER PORT AND FIFOS
  logic        fifo_reset_request;
  logic        fifo_reset_ack;
  logic        port_fifo_rst_n;
  logic        core_fifo_rst_n;
  logic        request_push;
  logic [40:0] request_write_data;
  logic        request_full;
  logic        request_pop;
  logic [40:0] request_read_data;
  logic        request_empty;
  logic        response_push;
  logic [31:0] response_write_data;
  logic        response_full;
  logic        response_pop;
  logic [31:0] response_read_data;
  logic        response_empty;

  rsv_reg_port u_reg_port (
    .clk_reg            (clk_reg),
    .rst_reg_n          (port_rst_n),
    .reset_seen_n       (port_reset_seen_n),
    .fifo_reset_request (fifo_reset_request),
    .fifo_reset_ack     (fifo_reset_ack),
    .fifo_rst_n         (port_fifo_rst_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .request_push       (request_push),
    .request_data       (request_write_data),
    .request_full       (request_full),
    .response_pop       (response_pop),
    .response_data      (response_read_data),
    .response_empty     (response_empty)
  );

  rsv_cdc_fifo #(.WIDTH(41)) u_request_fifo (
    .write_clk   (clk_reg),
    .write_rst_n (port_fifo_rst_n),
    .test_mode   (test_mode),
    .write_push  (request_push),
    .write_data  (request_write_data),
    .write_full  (request_full),
    .read_clk    (clk),
    .read_rst_n  (core_fifo_rst_n),
    .read_pop    (request_pop),
    .read_data   (request_read_data),
    .read_empty  (request_empty)
  );

  rsv_cdc_fifo #(.WIDTH(32), .WORD_GATE(1'b1)) u_response_fifo (
    .write_clk   (clk),
    .write_rst_n (core_fifo_rst_n),
    .test_mode   (test_mode),
    .write_push  (response_push),
    .write_data  (response_write_data),
    .write_full  (response_full),
    .read_clk    (clk_reg),
    .read_rst_n  (port_fifo_rst_n),
    .read_pop    (response_pop),
    .read_data   (response_read_data),
    .read_empty  (response_empty)
  );

  // CORE REGISTERS
  logic             frame_start;
  logic [33:0]      mask_high;
  logic [3:0][30:0] plane_high;
  logic [30:0]      dst_high;
  logic [12:0]      tiles_x;
  logic [12:0]      tiles_y;
  logic             tile_classified;
  logic             all_classified;
  logic             tile_done;
  logic             claim_valid;
  logic             claim_set;
  logic             write_held;
  logic             swap_pending;
  logic             free_valid;
  logic [2:0]       free_slice;
  logic             free_slot;
  logic             free_set;
  logic             spine_cfg_valid;
  logic [6:0]       spine_cfg_addr;
  logic [31:0]      spine_cfg_data;

  logic        pick_valid;
  logic        pick_set;
  logic [2:0]  pick_slice;
  logic        pick_slot;
  logic [25:0] pick_idx;
  logic [3:0]  pick_flags;
  logic [38:0] pick_counts;

  rsv_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reset_seen_n       (core_reset_seen_n),
    .test_mode          (test_mode),
    .fifo_reset_request (fifo_reset_request),
    .fifo_reset_ack     (fifo_reset_ack),
    .fifo_rst_n         (core_fifo_rst_n),
    .request_pop        (request_pop),
    .request_data       (request_read_data),
    .request_empty      (request_empty),
    .response_push      (response_push),
    .response_data      (response_write_data),
    .response_full      (response_full),
    .frame_start        (frame_start),
    .mask_high          (mask_high),
    .plane_high         (plane_high),
    .dst_high           (dst_high),
    .tiles_x            (tiles_x),
    .tiles_y            (tiles_y),
    .tile_classified    (tile_classified),
    .all_classified     (all_classified),
    .tile_done          (tile_done),
    .claim_valid        (claim_valid),
    .claim_set          (claim_set),
    .write_held         (write_held),
    .swap_pending       (swap_pending),
    .finish_valid       (free_valid),
    .finish_set         (free_set),
    .cfg_valid          (spine_cfg_valid),
    .cfg_addr           (spine_cfg_addr),
    .cfg_data           (spine_cfg_data)
  );

  // RETURN ROUTER
  logic [511:0] return_data;
  logic         classifier_return_valid;
  logic         classifier_return_ring;
  logic [3:0]   classifier_return_flags;
  logic         broadcast_write;
  logic [4:0]   broadcast_tag;
  logic         trunk_valid;
  logic [2:0]   trunk_slice;
  logic         trunk_sop;
  logic         trunk_eop;
  logic [511:0] trunk_data;

  rsv_return_router u_return_router (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rdret_valid      (rdret_valid),
    .rdret_ready      (rdret_ready),
    .rdret_data       (rdret_data),
    .rdret_tag        (rdret_tag),
    .return_data      (return_data),
    .classifier_valid (classifier_return_valid),
    .classifier_ring  (classifier_return_ring),
    .classifier_flags (classifier_return_flags),
    .broadcast_write  (broadcast_write),
    .broadcast_tag    (broadcast_tag),
    .trunk_valid      (trunk_valid),
    .trunk_slice      (trunk_slice),
    .trunk_sop        (trunk_sop),
    .trunk_eop        (trunk_eop),
    .trunk_data       (trunk_data),
    .pick_valid       (pick_valid),
    .pick_slice       (pick_slice),
    .pick_slot        (pick_slot),
    .pick_set         (pick_set),
    .pick_flags       (pick_flags)
  );

  // CLASSIFIER
  logic        classifier_request_valid;
  logic        classifier_request_ring;
  logic [25:0] classifier_request_idx;
  logic [3:0]  classifier_request_flags;
  logic        classifier_grant;
  logic        single_valid;
  logic [25:0] single_idx;
  logic [3:0]  single_planes;
  logic        single_pop;
  logic        mixed_valid;
  logic [25:0] mixed_idx;
  logic [3:0]  mixed_flags;
  logic [38:0] mixed_counts;
  logic [6:0]  mixed_pixels;
  logic        mixed_pop;
  logic        mixed_drained;

  rsv_classifier u_classifier (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .frame_start     (frame_start),
    .tiles_x         (tiles_x),
    .tiles_y         (tiles_y),
    .return_valid    (classifier_return_valid),
    .return_ring     (classifier_return_ring),
    .return_flags    (classifier_return_flags),
    .return_data     (return_data),
    .request_valid   (classifier_request_valid),
    .request_ring    (classifier_request_ring),
    .request_idx     (classifier_request_idx),
    .request_flags   (classifier_request_flags),
    .request_grant   (classifier_grant),
    .single_valid    (single_valid),
    .single_idx      (single_idx),
    .single_planes   (single_planes),
    .single_pop      (single_pop),
    .mixed_valid     (mixed_valid),
    .mixed_idx       (mixed_idx),
    .mixed_flags     (mixed_flags),
    .mixed_counts    (mixed_counts),
    .mixed_pixels    (mixed_pixels),
    .mixed_pop       (mixed_pop),
    .mixed_drained   (mixed_drained),
    .tile_classified (tile_classified),
    .all_classified  (all_classified)
  );

  // WALKER
  logic            broadcast_space;
  logic            broadcast_tile_space;
  logic            broadcast_alloc;
  logic            broadcast_tile_push;
  logic [25:0]     broadcast_tile_idx;
  logic [1:0]      channel_busy;
  logic [1:0][2:0] channel_slice;

  rsv_walker u_walker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .frame_start          (frame_start),
    .tiles_x              (tiles_x),
    .mask_high            (mask_high),
    .plane_high           (plane_high),
    .classifier_valid     (classifier_request_valid),
    .classifier_ring      (classifier_request_ring),
    .classifier_idx       (classifier_request_idx),
    .classifier_flags     (classifier_request_flags),
    .classifier_grant     (classifier_grant),
    .single_valid         (single_valid),
    .single_idx           (single_idx),
    .single_planes        (single_planes),
    .single_pop           (single_pop),
    .broadcast_space      (broadcast_space),
    .broadcast_tile_space (broadcast_tile_space),
    .broadcast_alloc      (broadcast_alloc),
    .broadcast_tile_push  (broadcast_tile_push),
    .broadcast_tile_idx   (broadcast_tile_idx),
    .pick_valid           (pick_valid),
    .pick_slice           (pick_slice),
    .pick_idx             (pick_idx),
    .pick_flags           (pick_flags),
    .pick_counts          (pick_counts),
    .channel_busy         (channel_busy),
    .channel_slice        (channel_slice),
    .rdreq_valid          (rdreq_valid),
    .rdreq_ready          (rdreq_ready),
    .rdreq_addr           (rdreq_addr),
    .rdreq_shape          (rdreq_shape),
    .rdreq_tag            (rdreq_tag)
  );

  // DISTRIBUTOR
  logic [SLICES-1:0][6:0] occ_retire;

  rsv_distributor u_distributor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .mixed_valid   (mixed_valid),
    .mixed_idx     (mixed_idx),
    .mixed_flags   (mixed_flags),
    .mixed_counts  (mixed_counts),
    .mixed_pixels  (mixed_pixels),
    .mixed_drained (mixed_drained),
    .mixed_pop     (mixed_pop),
    .claim_valid   (claim_valid),
    .claim_set     (claim_set),
    .write_held    (write_held),
    .swap_pending  (swap_pending),
    .channel_busy  (channel_busy),
    .channel_slice (channel_slice),
    .occ_retire    (occ_retire),
    .free_valid    (free_valid),
    .free_slice    (free_slice),
    .free_slot     (free_slot),
    .pick_valid    (pick_valid),
    .pick_set      (pick_set),
    .pick_slice    (pick_slice),
    .pick_slot     (pick_slot),
    .pick_idx      (pick_idx),
    .pick_flags    (pick_flags),
    .pick_counts   (pick_counts)
  );

  // BROADCAST UNIT
  logic         broadcast_valid;
  logic         broadcast_ready;
  logic         broadcast_sop;
  logic         broadcast_eop;
  logic [255:0] broadcast_data;
  logic [30:0]  broadcast_dst_high;
  logic [2:0]   broadcast_row;
  logic         broadcast_last;

  rsv_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .write_valid  (broadcast_write),
    .write_tag    (broadcast_tag),
    .write_data   (return_data),
    .alloc        (broadcast_alloc),
    .space        (broadcast_space),
    .tile_push    (broadcast_tile_push),
    .tile_idx     (broadcast_tile_idx),
    .tile_space   (broadcast_tile_space),
    .dst_high     (dst_high),
    .out_valid    (broadcast_valid),
    .out_ready    (broadcast_ready),
    .out_sop      (broadcast_sop),
    .out_eop      (broadcast_eop),
    .out_data     (broadcast_data),
    .out_dst_high (broadcast_dst_high),
    .out_row      (broadcast_row),
    .out_last     (broadcast_last)
  );

  // COLUMN STAGES AND SLICES
  logic [COLUMNS-1:0]        column_next_valid;
  logic [COLUMNS-1:0]        column_ready;
  logic [COLUMNS-1:0]        column_next_sop;
  logic [COLUMNS-1:0]        column_next_eop;
  logic [COLUMNS-1:0]        column_next_side;
  logic [COLUMNS-1:0]        column_next_slot;
  logic [COLUMNS-1:0][255:0] column_data;

  logic [SLICES-1:0]        tile_valid;
  logic [SLICES-1:0]        tile_ready;
  logic [SLICES-1:0]        tile_sop;
  logic [SLICES-1:0]        tile_eop;
  logic [SLICES-1:0][255:0] tile_data;
  logic [SLICES-1:0]        pix_valid;
  logic [SLICES-1:0]        pix_ready;
  logic [SLICES-1:0]        pix_sop;
  logic [SLICES-1:0]        pix_eop;
  logic [SLICES-1:0]        pix_slot;
  logic [SLICES-1:0][255:0] pix_data;
  logic [SLICES-1:0][6:0]   slice_occ_retire;
  logic [COLUMNS-1:0]       slice_cfg_valid;
  logic [COLUMNS-1:0][6:0]  slice_cfg_addr;
  logic [COLUMNS-1:0][31:0] slice_cfg_data;
  logic [COLUMNS-1:0]       slice_rst_n;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    rsv_column_stage #(.COLUMN(c)) u_column (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .trunk_valid      (trunk_valid),
      .trunk_slice      (trunk_slice),
      .trunk_sop        (trunk_sop),
      .trunk_eop        (trunk_eop),
      .trunk_data       (trunk_data),
      .tile_valid       (tile_valid[2*c +: 2]),
      .tile_ready       (tile_ready[2*c +: 2]),
      .tile_sop         (tile_sop[2*c +: 2]),
      .tile_eop         (tile_eop[2*c +: 2]),
      .tile_data        (tile_data[2*c +: 2]),
      .pix_valid        (pix_valid[2*c +: 2]),
      .pix_ready        (pix_ready[2*c +: 2]),
      .pix_sop          (pix_sop[2*c +: 2]),
      .pix_eop          (pix_eop[2*c +: 2]),
      .pix_slot         (pix_slot[2*c +: 2]),
      .pix_data         (pix_data[2*c +: 2]),
      .next_valid       (column_next_valid[c]),
      .column_ready     (column_ready[c]),
      .next_sop         (column_next_sop[c]),
      .next_eop         (column_next_eop[c]),
      .next_side        (column_next_side[c]),
      .next_slot        (column_next_slot[c]),
      .column_data      (column_data[c]),
      .slice_occ_retire (slice_occ_retire[2*c +: 2]),
      .occ_retire       (occ_retire[2*c +: 2]),
      .spine_cfg_valid  (spine_cfg_valid),
      .spine_cfg_addr   (spine_cfg_addr),
      .spine_cfg_data   (spine_cfg_data),
      .cfg_valid        (slice_cfg_valid[c]),
      .cfg_addr         (slice_cfg_addr[c]),
      .cfg_data         (slice_cfg_data[c]),
      .slice_rst_n      (slice_rst_n[c])
    );
  end

  // Slices are instantiated one by one to keep their fixed names. Column c feeds slice 2c in the
  // north row and slice 2c+1 in the south row.
  rsv_slice u_slice_0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .tile_valid (tile_valid[0]),
    .tile_ready (tile_ready[0]),
    .tile_sop   (tile_sop[0]),
    .tile_eop   (tile_eop[0]),
    .tile_data  (tile_data[0]),
    .pix_valid  (pix_valid[0]),
    .pix_ready  (pix_ready[0]),
    .pix_sop    (pix_sop[0]),
    .pix_eop    (pix_eop[0]),
    .pix_slot   (pix_slot[0]),
    .pix_data   (pix_data[0]),
    .occ_retire (slice_occ_retire[0]),
    .cfg_valid  (slice_cfg_valid[0]),
    .cfg_addr   (slice_cfg_addr[0]),
    .cfg_data   (slice_cfg_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  rsv_slice u_slice_1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .tile_valid (tile_valid[1]),
    .tile_ready (tile_ready[1]),
    .tile_sop   (tile_sop[1]),
    .tile_eop   (tile_eop[1]),
    .tile_data  (tile_data[1]),
    .pix_valid  (pix_valid[1]),
    .pix_ready  (pix_ready[1]),
    .pix_sop    (pix_sop[1]),
    .pix_eop    (pix_eop[1]),
    .pix_slot   (pix_slot[1]),
    .pix_data   (pix_data[1]),
    .occ_retire (slice_occ_retire[1]),
    .cfg_valid  (slice_cfg_valid[0]),
    .cfg_addr   (slice_cfg_addr[0]),
    .cfg_data   (slice_cfg_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  rsv_slice u_slice_2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .tile_valid (tile_valid[2]),
    .tile_ready (tile_ready[2]),
    .tile_sop   (tile_sop[2]),
    .tile_eop   (tile_eop[2]),
    .tile_data  (tile_data[2]),
    .pix_valid  (pix_valid[2]),
    .pix_ready  (pix_ready[2]),
    .pix_sop    (pix_sop[2]),
    .pix_eop    (pix_eop[2]),
    .pix_slot   (pix_slot[2]),
    .pix_data   (pix_data[2]),
    .occ_retire (slice_occ_retire[2]),
    .cfg_valid  (slice_cfg_valid[1]),
    .cfg_addr   (slice_cfg_addr[1]),
    .cfg_data   (slice_cfg_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  rsv_slice u_slice_3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .tile_valid (tile_valid[3]),
    .tile_ready (tile_ready[3]),
    .tile_sop   (tile_sop[3]),
    .tile_eop   (tile_eop[3]),
    .tile_data  (tile_data[3]),
    .pix_valid  (pix_valid[3]),
    .pix_ready  (pix_ready[3]),
    .pix_sop    (pix_sop[3]),
    .pix_eop    (pix_eop[3]),
    .pix_slot   (pix_slot[3]),
    .pix_data   (pix_data[3]),
    .occ_retire (slice_occ_retire[3]),
    .cfg_valid  (slice_cfg_valid[1]),
    .cfg_addr   (slice_cfg_addr[1]),
    .cfg_data   (slice_cfg_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  rsv_slice u_slice_4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .tile_valid (tile_valid[4]),
    .tile_ready (tile_ready[4]),
    .tile_sop   (tile_sop[4]),
    .tile_eop   (tile_eop[4]),
    .tile_data  (tile_data[4]),
    .pix_valid  (pix_valid[4]),
    .pix_ready  (pix_ready[4]),
    .pix_sop    (pix_sop[4]),
    .pix_eop    (pix_eop[4]),
    .pix_slot   (pix_slot[4]),
    .pix_data   (pix_data[4]),
    .occ_retire (slice_occ_retire[4]),
    .cfg_valid  (slice_cfg_valid[2]),
    .cfg_addr   (slice_cfg_addr[2]),
    .cfg_data   (slice_cfg_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  rsv_slice u_slice_5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .tile_valid (tile_valid[5]),
    .tile_ready (tile_ready[5]),
    .tile_sop   (tile_sop[5]),
    .tile_eop   (tile_eop[5]),
    .tile_data  (tile_data[5]),
    .pix_valid  (pix_valid[5]),
    .pix_ready  (pix_ready[5]),
    .pix_sop    (pix_sop[5]),
    .pix_eop    (pix_eop[5]),
    .pix_slot   (pix_slot[5]),
    .pix_data   (pix_data[5]),
    .occ_retire (slice_occ_retire[5]),
    .cfg_valid  (slice_cfg_valid[2]),
    .cfg_addr   (slice_cfg_addr[2]),
    .cfg_data   (slice_cfg_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  // The engine's own chains are stitched after placement.
  assign scan_out[78:48] = '0;

  // WRITE MERGE
  rsv_write_merge u_write_merge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .broadcast_valid    (broadcast_valid),
    .broadcast_ready    (broadcast_ready),
    .broadcast_sop      (broadcast_sop),
    .broadcast_eop      (broadcast_eop),
    .broadcast_data     (broadcast_data),
    .broadcast_dst_high (broadcast_dst_high),
    .broadcast_row      (broadcast_row),
    .broadcast_last     (broadcast_last),
    .column_next_valid  (column_next_valid),
    .column_ready       (column_ready),
    .column_next_sop    (column_next_sop),
    .column_next_eop    (column_next_eop),
    .column_next_side   (column_next_side),
    .column_next_slot   (column_next_slot),
    .column_data        (column_data),
    .pick_valid         (pick_valid),
    .pick_slice         (pick_slice),
    .pick_slot          (pick_slot),
    .pick_set           (pick_set),
    .pick_idx           (pick_idx),
    .dst_high           (dst_high),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_sop             (wr_sop),
    .wr_eop             (wr_eop),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .tile_done          (tile_done),
    .free_valid         (free_valid),
    .free_slice         (free_slice),
    .free_slot          (free_slot),
    .free_set           (free_set)
  );

endmodule
