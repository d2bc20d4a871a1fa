// Resolve slice: two tile slots, the pixel queues, the edge test and the multiply-accumulate array.
module rsv_slice
  import rsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic         tile_sop,
  input  logic         tile_eop,
  input  logic [255:0] tile_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_sop,
  output logic         pix_eop,
  output logic         pix_slot,
  output logic [255:0] pix_data,
  output logic [6:0]   occ_retire,
  input  logic         cfg_valid,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_FILL = 3'd1;
  localparam logic [2:0] SLOT_READY = 3'd2;
  localparam logic [2:0] SLOT_COMPUTE = 3'd3;
  localparam logic [2:0] SLOT_DONE = 3'd4;
  localparam logic [2:0] SLOT_DRAIN = 3'd5;
  localparam logic [6:0] REFUND_TAPS = 7'd32;

  // INPUT REGISTERS
  // test_mode stays unregistered: a flop in a scan chain would lose its value while shifting.
  logic         reset_n;
  logic         tile_valid_in;
  logic         tile_sop_in;
  logic         tile_eop_in;
  logic [255:0] tile_data_in;
  logic         cfg_valid_in;
  logic [6:0]   cfg_addr_in;
  logic [31:0]  cfg_data_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid_in <= 1'b0;
      cfg_valid_in <= 1'b0;
    end else begin
      tile_valid_in <= tile_valid;
      cfg_valid_in <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      tile_sop_in <= tile_sop;
      tile_eop_in <= tile_eop;
      tile_data_in <= tile_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_addr_in <= cfg_addr;
      cfg_data_in <= cfg_data;
    end
  end

  // FILTER SETS
  logic [1:0][TAP_WORDS-1:0][31:0] weight_words;
  logic [1:0][11:0]                thresholds;

  rsv_slice_cfg u_cfg (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .write_valid  (cfg_valid_in),
    .write_addr   (cfg_addr_in),
    .write_data   (cfg_data_in),
    .weight_words (weight_words),
    .thresholds   (thresholds)
  );

  // SLOT STATES
  // The older occupied slot is computed and drained first, so tiles leave in arrival order.
  logic [1:0][2:0] slot_state;
  logic            elder;
  logic [1:0]      slot_free;
  logic            frame_start;
  logic            frame_slot;
  logic            frame_active;
  logic [1:0]      slot_filled;
  logic            next_valid;
  logic            next_slot;
  logic            take;
  logic [1:0]      compute_done;
  logic            drain_start;
  logic            drain_busy;
  logic            drain_done;
  logic            elder_picked;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_free[slot] = slot_state[slot] == SLOT_FREE;
    end
  end

  assign elder_picked = slot_state[elder] >= SLOT_COMPUTE;
  assign next_valid = (slot_state[elder] == SLOT_READY) || (elder_picked && (slot_state[!elder] == SLOT_READY));
  assign next_slot = (slot_state[elder] == SLOT_READY) ? elder : !elder;
  assign drain_start = !drain_busy && (slot_state[elder] == SLOT_DONE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      elder <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        case (slot_state[slot])
          SLOT_FREE: begin
            if (frame_start && (frame_slot == 1'(slot))) begin
              slot_state[slot] <= SLOT_FILL;
            end
          end
          SLOT_FILL: begin
            if (slot_filled[slot]) begin
              slot_state[slot] <= SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (take && (next_slot == 1'(slot))) begin
              slot_state[slot] <= SLOT_COMPUTE;
            end
          end
          SLOT_COMPUTE: begin
            if (compute_done[slot]) begin
              slot_state[slot] <= SLOT_DONE;
            end
          end
          SLOT_DONE: begin
            if (drain_start && (elder == 1'(slot))) begin
              slot_state[slot] <= SLOT_DRAIN;
            end
          end
          SLOT_DRAIN: begin
            if (drain_done) begin
              slot_state[slot] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state[slot] <= SLOT_FREE;
          end
        endcase
      end
      if (drain_done) begin
        elder <= !elder;
      end
      if (frame_start && slot_free[!frame_slot]) begin
        elder <= frame_slot;
      end
    end
  end

  // FILL
  logic [1:0][6:0]        pixel_count;
  logic [1:0][63:0][7:0]  tile_masks;
  logic [1:0][35:0][7:0]  ring_masks;
  logic [1:0]             tile_tag;
  logic [1:0]             tile_set;
  logic [1:0][3:0]        tile_outside;
  logic [7:0]             fill_valid;
  logic [7:0][6:0]        fill_addr;
  logic [7:0][63:0]       fill_data;
  logic [1:0]             push_valid;
  logic [1:0][14:0]       push_data;
  logic [1:0]             push_ready;

  rsv_fill u_fill (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .beat_valid   (tile_valid_in),
    .beat_sop     (tile_sop_in),
    .beat_eop     (tile_eop_in),
    .beat_data    (tile_data_in),
    .slot_free    (slot_free),
    .frame_start  (frame_start),
    .frame_slot   (frame_slot),
    .frame_active (frame_active),
    .slot_filled  (slot_filled),
    .pixel_count  (pixel_count),
    .tile_masks   (tile_masks),
    .ring_masks   (ring_masks),
    .tile_tag     (tile_tag),
    .tile_set     (tile_set),
    .tile_outside (tile_outside),
    .bank_valid   (fill_valid),
    .bank_addr    (fill_addr),
    .bank_data    (fill_data),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_ready   (push_ready)
  );

  // QUEUES
  logic [1:0]       head_valid;
  logic [1:0][14:0] head_data;
  logic [1:0]       pop;

  rsv_queue_ram #(
    .WIDTH (15)
  ) u_queue_0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .push_valid (push_valid[0]),
    .push_data  (push_data[0]),
    .push_ready (push_ready[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .pop        (pop[0])
  );

  rsv_queue_ram #(
    .WIDTH (15)
  ) u_queue_1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .push_valid (push_valid[1]),
    .push_data  (push_data[1]),
    .push_ready (push_ready[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .pop        (pop[1])
  );

  // SCHEDULER
  logic [7:0]            schedule_valid;
  logic [7:0]            schedule_open;
  logic [7:0]            schedule_write;
  logic [7:0][6:0]       schedule_addr;
  logic [63:0]           schedule_data;
  logic [7:0][63:0]      bank_read_data;
  logic                  array_valid;
  logic                  array_first;
  logic                  array_last;
  logic [6:0]            array_tag;
  logic [TAPS-1:0]       array_lanes;
  logic [TAPS-1:0][63:0] array_fragments;
  logic [TAPS-1:0][7:0]  array_weights;
  logic                  result_valid;
  logic [6:0]            result_tag;
  logic [63:0]           result_pixel;
  logic [2:0]            taps_consumed;
  logic                  refund;

  rsv_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .take            (take),
    .pixel_count     (pixel_count),
    .compute_done    (compute_done),
    .tile_masks      (tile_masks),
    .ring_masks      (ring_masks),
    .tile_set        (tile_set),
    .tile_outside    (tile_outside),
    .weight_words    (weight_words),
    .thresholds      (thresholds),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .bank_valid      (schedule_valid),
    .bank_open       (schedule_open),
    .bank_write      (schedule_write),
    .bank_addr       (schedule_addr),
    .bank_data       (schedule_data),
    .bank_read_data  (bank_read_data),
    .array_valid     (array_valid),
    .array_first     (array_first),
    .array_last      (array_last),
    .array_tag       (array_tag),
    .array_lanes     (array_lanes),
    .array_fragments (array_fragments),
    .array_weights   (array_weights),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_pixel    (result_pixel),
    .taps_consumed   (taps_consumed),
    .refund          (refund)
  );

  // ARRAY
  logic             sums_valid;
  logic [6:0]       sums_tag;
  logic [3:0][47:0] sums;

  rsv_mac u_mac (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .in_valid     (array_valid),
    .in_first     (array_first),
    .in_last      (array_last),
    .in_tag       (array_tag),
    .in_lanes     (array_lanes),
    .in_fragments (array_fragments),
    .in_weights   (array_weights),
    .out_valid    (sums_valid),
    .out_tag      (sums_tag),
    .out_sums     (sums)
  );

  rsv_normalize u_normalize (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .in_valid  (sums_valid),
    .in_tag    (sums_tag),
    .in_sums   (sums),
    .out_valid (result_valid),
    .out_tag   (result_tag),
    .out_pixel (result_pixel)
  );

  // DRAIN
  logic [7:0]      drain_valid;
  logic [7:0][6:0] drain_addr;

  rsv_drain u_drain (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .start          (drain_start),
    .start_slot     (elder),
    .busy           (drain_busy),
    .done           (drain_done),
    .tile_masks     (tile_masks),
    .tile_tag       (tile_tag),
    .bank_valid     (drain_valid),
    .bank_addr      (drain_addr),
    .bank_read_data (bank_read_data),
    .pix_ready      (pix_ready),
    .pix_valid      (pix_valid),
    .pix_sop        (pix_sop),
    .pix_eop        (pix_eop),
    .pix_slot       (pix_slot),
    .pix_data       (pix_data)
  );

  // BANKS
  // Fill, drain and compute never share a slot, so each bank request is a plain merge.
  logic [7:0]       request_valid;
  logic [7:0]       request_open;
  logic [7:0]       request_write;
  logic [7:0][6:0]  request_addr;
  logic [7:0][63:0] request_data;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      request_valid[bank] = fill_valid[bank] || drain_valid[bank] || schedule_valid[bank];
      request_open[bank] = fill_valid[bank] || drain_valid[bank] || schedule_open[bank];
      request_write[bank] = fill_valid[bank] || schedule_write[bank];
      request_addr[bank] = fill_valid[bank] ? fill_addr[bank] : (drain_valid[bank] ? drain_addr[bank] : schedule_addr[bank]);
      request_data[bank] = fill_valid[bank] ? fill_data[bank] : schedule_data;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rsv_bank_ram u_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .test_mode     (test_mode),
      .request_valid (request_valid[bank]),
      .request_open  (request_open[bank]),
      .request_write (request_write[bank]),
      .request_addr  (request_addr[bank]),
      .request_data  (request_data[bank]),
      .read_data     (bank_read_data[bank])
    );
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_ready <= 1'b0;
      occ_retire <= 7'd0;
    end else begin
      tile_ready <= (slot_free != 2'b00) || frame_active;
      occ_retire <= 7'(taps_consumed) + (refund ? REFUND_TAPS : 7'd0);
    end
  end

  assign scan_out = 8'd0;

endmodule
