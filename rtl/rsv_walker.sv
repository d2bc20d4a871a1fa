// Read request walker: arbitrates the request sources and builds address, shape and tag.
module rsv_walker
  import rsv_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // frame
  input  logic             frame_start,
  input  logic [12:0]      tiles_x,
  input  logic [33:0]      mask_high,
  input  logic [3:0][30:0] plane_high,

  // classifier requests
  input  logic             classifier_valid,
  input  logic             classifier_ring,
  input  logic [25:0]      classifier_idx,
  input  logic [3:0]       classifier_flags,
  output logic             classifier_grant,

  // single-tile queue head
  input  logic             single_valid,
  input  logic [25:0]      single_idx,
  input  logic [3:0]       single_planes,
  output logic             single_pop,

  // broadcast buffer reservation
  input  logic             broadcast_space,
  input  logic             broadcast_tile_space,
  output logic             broadcast_alloc,
  output logic             broadcast_tile_push,
  output logic [25:0]      broadcast_tile_idx,

  // picked mixed tiles
  input  logic             pick_valid,
  input  logic [2:0]       pick_slice,
  input  logic [25:0]      pick_idx,
  input  logic [3:0]       pick_flags,
  input  logic [38:0]      pick_counts,
  output logic [1:0]       channel_busy,
  output logic [1:0][2:0]  channel_slice,

  // read request port
  output logic             rdreq_valid,
  input  logic             rdreq_ready,
  output logic [39:0]      rdreq_addr,
  output logic [19:0]      rdreq_shape,
  output logic [7:0]       rdreq_tag
);

  localparam int CREDITS = 6;
  localparam int SPACER_WAIT = 2;
  localparam int QUEUE_DEPTH = CREDITS - 2;

  localparam logic [2:0] DELTA_NONE = 3'd0;
  localparam logic [2:0] DELTA_NORTH = 3'd1;
  localparam logic [2:0] DELTA_SOUTH = 3'd2;
  localparam logic [2:0] DELTA_WEST = 3'd3;
  localparam logic [2:0] DELTA_EAST = 3'd4;

  localparam logic [1:0] PHASE_MASK = 2'd0;
  localparam logic [1:0] PHASE_RING = 2'd1;
  localparam logic [1:0] PHASE_SEGMENTS = 2'd2;

  // A spacer is a mask-block read that the return router drops. It goes between two requests of one
  // slice when nothing else is waiting, since the fabric may return any two requests back to back.
  localparam logic [7:0] SPACER_TAG = {SINK_CLASSIFIER, 4'b1111, 1'b0};

  localparam int SOURCE_CLASSIFIER = 0;
  localparam int SOURCE_SINGLE = 1;
  localparam int SOURCE_CHANNEL0 = 2;
  localparam int SOURCE_CHANNEL1 = 3;

  // SINGLE TILE
  // A copied tile reads each row from every plane that it uses, lowest first, and the broadcast unit merges
  // them into one entry. A tile on two or more planes first reads its mask block, which tells the broadcast
  // unit each pixel's plane; it needs no entry. An entry is reserved with the first read of each row.
  logic        single_active;
  logic [25:0] single_tile_idx;
  logic [3:0]  single_tile_planes;
  logic [3:0]  single_left;            // planes of the row still to read
  logic [2:0]  single_row;
  logic        single_mask;            // the mask block read is next
  logic        single_row_first;
  logic        single_tile_first;
  logic        single_lanes_all;       // one plane: every beat writes the whole entry
  logic [1:0]  single_plane;
  logic        single_row_last;
  logic        single_request;

  assign single_pop = ~single_active & single_valid;
  assign single_request = single_active
                        & (single_mask | ~single_row_first | broadcast_space)
                        & (~single_tile_first | broadcast_tile_space);

  always_comb begin
    single_plane = 2'd3;
    for (int p = 2; p >= 0; p--) begin
      if (single_left[p]) begin
        single_plane = 2'(p);
      end
    end
  end

  assign single_row_last = ((single_left & (single_left - 4'd1)) == 4'd0);
  assign single_lanes_all = ((single_tile_planes & (single_tile_planes - 4'd1)) == 4'd0);

  // MIXED CHANNELS
  logic [1:0][25:0] channel_idx;
  logic [1:0][3:0]  channel_flags;
  logic [1:0][38:0] channel_counts;
  logic [1:0][1:0]  channel_phase;
  logic [1:0][3:0]  channel_segment;
  logic [1:0][1:0]  channel_plane;
  logic [1:0][3:0]  channel_last_segment;
  logic [1:0][2:0]  channel_planes;        // planes of the current segment
  logic [1:0][2:0]  channel_next_planes;
  logic [1:0]       channel_request;
  logic [1:0]       channel_skip;
  logic [1:0]       channel_last;
  logic [1:0]       channel_load;
  logic [3:0]       pick_last_segment;

  always_comb begin
    pick_last_segment = 4'd7;
    for (int j = 8; j < SEGMENTS; j++) begin
      if (pick_counts[3*j +: 3] != 3'd0) begin
        pick_last_segment = 4'(j);
      end
    end
  end

  assign channel_load[0] = pick_valid & ~channel_busy[0];
  assign channel_load[1] = pick_valid & channel_busy[0] & ~channel_busy[1];

  for (genvar c = 0; c < 2; c++) begin : g_channel_state
    logic in_segments;

    always_comb begin
      channel_next_planes[c] = 3'd0;
      for (int j = 1; j < SEGMENTS; j++) begin
        if (channel_segment[c] == 4'(j - 1)) begin
          channel_next_planes[c] = channel_counts[c][3*j +: 3];
        end
      end
    end

    assign in_segments = (channel_phase[c] == PHASE_SEGMENTS);
    assign channel_request[c] = channel_busy[c] & (~in_segments | ({1'b0, channel_plane[c]} < channel_planes[c]));
    assign channel_skip[c] = channel_busy[c] & in_segments & (channel_planes[c] == 3'd0);
    assign channel_last[c] = in_segments & (channel_segment[c] == channel_last_segment[c])
                           & ({1'b0, channel_plane[c]} == channel_planes[c] - 3'd1);
  end

  // ARBITRATION
  logic [3:0]      source_valid;
  logic [3:0][2:0] source_sink;
  logic [3:0]      source_eligible;
  logic [3:0]      grant;
  logic            spacer_grant;
  logic            spacer_channel;
  logic            any_grant;
  logic            channel_turn;
  logic [2:0]      last_sink;
  logic [2:0]      outstanding;
  logic            credit;
  logic            moved;
  logic            issue_valid;

  // A grant is counted in outstanding from the issue stage on, one cycle late, and until then here.
  assign credit = issue_valid ? (outstanding < 3'(CREDITS - 1)) : (outstanding < 3'(CREDITS));
  assign source_valid = {channel_request, single_request, classifier_valid};
  assign source_sink[SOURCE_CLASSIFIER] = SINK_CLASSIFIER;
  assign source_sink[SOURCE_SINGLE] = SINK_BROADCAST;
  assign source_sink[SOURCE_CHANNEL0] = SINK_SLICE0 + channel_slice[0];
  assign source_sink[SOURCE_CHANNEL1] = SINK_SLICE0 + channel_slice[1];

  // The classifier and the broadcast buffer take a beat in every cycle. Holding them to the
  // alternation as well would stall a frame of single tiles only or of mixed tiles only.
  for (genvar s = 0; s < 4; s++) begin : g_eligible
    if (s < SOURCE_CHANNEL0) begin : g_any_order
      assign source_eligible[s] = source_valid[s] & credit;
    end else begin : g_alternate
      assign source_eligible[s] = source_valid[s] & credit & (source_sink[s] != last_sink);
    end
  end

  // Single-tile rows go first, since the broadcast buffer paces the single tiles and must stay full.
  // The two channels come next, channel 1 first after a row read and channel 0 after a mask read, and
  // the classifier last.
  always_comb begin
    grant = 4'd0;
    if (source_eligible[SOURCE_SINGLE]) begin
      grant[SOURCE_SINGLE] = 1'b1;
    end else if (source_eligible[SOURCE_CHANNEL0] && !(source_eligible[SOURCE_CHANNEL1] && channel_turn)) begin
      grant[SOURCE_CHANNEL0] = 1'b1;
    end else if (source_eligible[SOURCE_CHANNEL1]) begin
      grant[SOURCE_CHANNEL1] = 1'b1;
    end else if (source_eligible[SOURCE_CLASSIFIER]) begin
      grant[SOURCE_CLASSIFIER] = 1'b1;
    end
  end

  // SPACERS
  // A lone channel waits up to SPACER_WAIT cycles for a row or mask read to go between two of its
  // requests, and spends a spacer only then; the broadcast buffer usually frees an entry in that time.
  logic       spacer_due;
  logic [1:0] spacer_wait;

  assign spacer_due = (grant == 4'd0) & credit & (channel_request != 2'd0);
  assign spacer_grant = spacer_due & (spacer_wait == 2'(SPACER_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacer_wait <= '0;
    end else if (!spacer_due || spacer_grant) begin
      spacer_wait <= '0;
    end else begin
      spacer_wait <= spacer_wait + 2'd1;
    end
  end

  // Some source is granted exactly when one is eligible, so the issue condition skips the priority chain.
  assign spacer_channel = ~channel_request[0];
  assign any_grant = (source_eligible != 4'd0)
                   | (credit & (channel_request != 2'd0) & (spacer_wait == 2'(SPACER_WAIT)));
  assign classifier_grant = grant[SOURCE_CLASSIFIER];
  assign broadcast_alloc = grant[SOURCE_SINGLE] & ~single_mask & single_row_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_turn <= 1'b0;
      last_sink <= SINK_BROADCAST;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (grant[s]) begin
          last_sink <= source_sink[s];
        end
      end
      if (grant[SOURCE_SINGLE] || grant[SOURCE_CHANNEL1]) begin
        channel_turn <= 1'b1;
      end else if (grant[SOURCE_CLASSIFIER] || grant[SOURCE_CHANNEL0]) begin
        channel_turn <= 1'b0;
      end
      if (spacer_grant) begin
        last_sink <= SINK_CLASSIFIER;
      end
    end
  end

  // SOURCE STATE
  // The gates of the registers behind the core reset are instantiated, since synthesis keeps the
  // enable multiplexer of every such register.
  logic single_clk;

  rsv_clock_gate u_single_gate (
    .clk       (clk),
    .enable    (!rst_n || single_pop),
    .test_mode (test_mode),
    .gated_clk (single_clk)
  );

  always_ff @(posedge single_clk) begin
    if (!rst_n) begin
      single_tile_idx <= '0;
      single_tile_planes <= '0;
    end else begin
      single_tile_idx <= single_idx;
      single_tile_planes <= single_planes;
    end
  end

  // The copy for the broadcast unit follows the index a cycle late, so it loads only when they differ.
  logic push_clk;

  rsv_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (!rst_n || (broadcast_tile_idx != single_tile_idx)),
    .test_mode (test_mode),
    .gated_clk (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (!rst_n) begin
      broadcast_tile_idx <= '0;
    end else begin
      broadcast_tile_idx <= single_tile_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_active <= 1'b0;
      single_row <= '0;
      single_left <= '0;
      single_mask <= 1'b0;
      single_row_first <= 1'b0;
      single_tile_first <= 1'b0;
      broadcast_tile_push <= 1'b0;
    end else begin
      broadcast_tile_push <= grant[SOURCE_SINGLE] & single_tile_first;
      if (single_pop) begin
        single_active <= 1'b1;
        single_row <= 3'd0;
        single_left <= single_planes;
        single_mask <= ((single_planes & (single_planes - 4'd1)) != 4'd0);
        single_row_first <= 1'b1;
        single_tile_first <= 1'b1;
      end else if (grant[SOURCE_SINGLE]) begin
        single_tile_first <= 1'b0;
        if (single_mask) begin
          single_mask <= 1'b0;
        end else if (single_row_last) begin
          single_row <= single_row + 3'd1;
          single_left <= single_tile_planes;
          single_row_first <= 1'b1;
          single_active <= (single_row != 3'd7);
        end else begin
          single_left <= single_left & ~(4'd1 << single_plane);
          single_row_first <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic tile_clk;

    rsv_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (!rst_n || channel_load[c]),
      .test_mode (test_mode),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      if (!rst_n) begin
        channel_slice[c] <= '0;
        channel_idx[c] <= '0;
        channel_flags[c] <= '0;
        channel_counts[c] <= '0;
        channel_last_segment[c] <= '0;
      end else begin
        channel_slice[c] <= pick_slice;
        channel_idx[c] <= pick_idx;
        channel_flags[c] <= pick_flags;
        channel_counts[c] <= pick_counts;
        channel_last_segment[c] <= pick_last_segment;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_busy[c] <= 1'b0;
        channel_phase[c] <= PHASE_MASK;
        channel_segment[c] <= '0;
        channel_plane[c] <= '0;
        channel_planes[c] <= '0;
      end else if (channel_load[c]) begin
        channel_busy[c] <= 1'b1;
        channel_phase[c] <= PHASE_MASK;
        channel_segment[c] <= 4'd0;
        channel_plane[c] <= 2'd0;
        channel_planes[c] <= pick_counts[2:0];
      end else if (grant[SOURCE_CHANNEL0 + c]) begin
        if (channel_phase[c] != PHASE_SEGMENTS) begin
          channel_phase[c] <= channel_phase[c] + 2'd1;
        end else if (channel_last[c]) begin
          channel_busy[c] <= 1'b0;
        end else if ({1'b0, channel_plane[c]} + 3'd1 < channel_planes[c]) begin
          channel_plane[c] <= channel_plane[c] + 2'd1;
        end else begin
          channel_segment[c] <= channel_segment[c] + 4'd1;
          channel_plane[c] <= 2'd0;
          channel_planes[c] <= channel_next_planes[c];
        end
      end else if (channel_skip[c]) begin
        channel_segment[c] <= channel_segment[c] + 4'd1;
        channel_planes[c] <= channel_next_planes[c];
      end
    end
  end

  // REQUEST FIELDS
  logic        granted_channel;
  logic [2:0]  next_kind;
  logic        next_use_mask;
  logic [1:0]  next_plane;
  logic [25:0] next_idx;
  logic [2:0]  next_delta;
  logic [8:0]  next_offset;
  logic [3:0]  next_flags;
  logic [7:0]  next_tag;

  assign granted_channel = grant[SOURCE_CHANNEL1];

  always_comb begin
    next_kind = single_mask ? KIND_MASK_BLOCK : KIND_FRAG_ROW;
    next_use_mask = single_mask;
    next_plane = single_plane;
    next_idx = single_tile_idx;
    next_delta = DELTA_NONE;
    next_offset = {single_row, 6'd0};
    next_flags = 4'd0;
    next_tag = {SINK_BROADCAST, single_mask, single_lanes_all, single_plane, single_row_last};
    if (spacer_grant) begin
      next_kind = KIND_MASK_BLOCK;
      next_use_mask = 1'b1;
      next_idx = channel_idx[spacer_channel];
      next_tag = SPACER_TAG;
    end else if (grant[SOURCE_CLASSIFIER]) begin
      next_kind = classifier_ring ? KIND_RING_MASKS : KIND_MASK_BLOCK;
      next_use_mask = 1'b1;
      next_idx = classifier_idx;
      next_flags = classifier_flags;
      next_tag = {SINK_CLASSIFIER, classifier_flags, classifier_ring};
    end else if (grant[SOURCE_CHANNEL0] || grant[SOURCE_CHANNEL1]) begin
      next_idx = channel_idx[granted_channel];
      next_flags = channel_flags[granted_channel];
      next_plane = channel_plane[granted_channel];
      next_tag = {SINK_SLICE0 + channel_slice[granted_channel], channel_phase[granted_channel] == PHASE_MASK,
                  channel_last[granted_channel], 3'd0};
      if (channel_phase[granted_channel] == PHASE_MASK) begin
        next_kind = KIND_MASK_BLOCK;
        next_use_mask = 1'b1;
      end else if (channel_phase[granted_channel] == PHASE_RING) begin
        next_kind = KIND_RING_MASKS;
        next_use_mask = 1'b1;
      end else begin
        case (channel_segment[granted_channel])
          4'd8: begin
            next_delta = DELTA_NORTH;
            next_offset = 9'd448;
          end
          4'd9: begin
            next_delta = DELTA_SOUTH;
            next_offset = 9'd0;
          end
          4'd10: begin
            next_kind = KIND_FRAG_COLUMN;
            next_delta = DELTA_WEST;
            next_offset = 9'd56;
          end
          4'd11: begin
            next_kind = KIND_FRAG_COLUMN;
            next_delta = DELTA_EAST;
            next_offset = 9'd0;
          end
          4'd12: begin
            next_kind = KIND_CORNERS;
            next_offset = 9'd0;
          end
          default: begin
            next_offset = {channel_segment[granted_channel][2:0], 6'd0};
          end
        endcase
      end
    end
  end

  // ISSUE STAGE
  logic [2:0]  issue_kind;
  logic        issue_use_mask;
  logic [1:0]  issue_plane;
  logic [25:0] issue_idx;
  logic [2:0]  issue_delta;
  logic [8:0]  issue_offset;
  logic [3:0]  issue_flags;
  logic [7:0]  issue_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= any_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (any_grant) begin
      issue_kind <= next_kind;
      issue_use_mask <= next_use_mask;
      issue_plane <= next_plane;
      issue_idx <= next_idx;
      issue_delta <= next_delta;
      issue_offset <= next_offset;
      issue_flags <= next_flags;
      issue_tag <= next_tag;
    end
  end

  // NEIGHBOUR OFFSET
  // The issue stage keeps the direction alone, and the offset is chosen behind it: the grant leaves no
  // time to fan the choice out over 26 bits.
  logic [25:0] tiles_x_negative;
  logic [25:0] issue_delta_value;

  // It holds after a reset until the next start, as no request is issued before then.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      tiles_x_negative <= -{13'd0, tiles_x};
    end
  end

  always_comb begin
    case (issue_delta)
      DELTA_NORTH: issue_delta_value = tiles_x_negative;
      DELTA_SOUTH: issue_delta_value = {13'd0, tiles_x};
      DELTA_WEST: issue_delta_value = '1;
      DELTA_EAST: issue_delta_value = 26'd1;
      default: issue_delta_value = '0;
    endcase
  end

  // TILE STAGE
  logic        tile_valid;
  logic [2:0]  tile_kind;
  logic        tile_use_mask;
  logic [33:0] tile_base;
  logic [25:0] tile_idx;
  logic [8:0]  tile_offset;
  logic [3:0]  tile_flags;
  logic [7:0]  tile_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      tile_kind <= issue_kind;
      tile_use_mask <= issue_use_mask;
      tile_base <= issue_use_mask ? mask_high : {3'd0, plane_high[issue_plane]};
      tile_idx <= issue_idx + issue_delta_value;
      tile_offset <= issue_offset;
      tile_flags <= issue_flags;
      tile_tag <= issue_tag;
    end
  end

  // ADDRESS STAGE
  logic [33:0] address_sum;
  logic [67:0] request_entry;

  assign address_sum = tile_base + {8'd0, tile_idx};
  assign request_entry = {tile_tag, tile_flags, tiles_x, tile_kind,
                          tile_use_mask ? {address_sum, 6'd0} : {address_sum[30:0], tile_offset}};

  // REQUEST QUEUE AND PORT REGISTER
  // Each granted request holds a credit until it has left the port, so the queue and the port's two
  // registers never overflow.
  logic [67:0] request_queue [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        port_ready;

  assign queue_pop = port_ready & (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      request_queue[queue_write_pointer] <= request_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (tile_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, tile_valid} - {2'd0, queue_pop};
    end
  end

  rsv_port_fifo #(.WIDTH(68)) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (queue_count != 3'd0),
    .in_ready  (port_ready),
    .in_data   (request_queue[queue_read_pointer]),
    .out_valid (rdreq_valid),
    .out_ready (rdreq_ready),
    .out_data  ({rdreq_tag, rdreq_shape, rdreq_addr})
  );

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
      outstanding <= '0;
    end else begin
      moved <= rdreq_valid & rdreq_ready;
      if (issue_valid && !moved) begin
        outstanding <= outstanding + 3'd1;
      end else if (!issue_valid && moved) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

endmodule
