// Tile classifier: mask reads ahead of service, decode, single-tile and mixed-tile queues.
module rsv_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // frame
  input  logic         frame_start,
  input  logic [12:0]  tiles_x,
  input  logic [12:0]  tiles_y,

  // returns for this sink
  input  logic         return_valid,
  input  logic         return_ring,
  input  logic [3:0]   return_flags,
  input  logic [511:0] return_data,

  // read requests
  output logic         request_valid,
  output logic         request_ring,
  output logic [25:0]  request_idx,
  output logic [3:0]   request_flags,
  input  logic         request_grant,

  // single-tile queue head
  output logic         single_valid,
  output logic [25:0]  single_idx,
  output logic [3:0]   single_planes,
  input  logic         single_pop,

  // mixed-tile queue head
  output logic         mixed_valid,
  output logic [25:0]  mixed_idx,
  output logic [3:0]   mixed_flags,
  output logic [38:0]  mixed_counts,
  output logic [6:0]   mixed_pixels,
  input  logic         mixed_pop,
  output logic         mixed_drained,

  // progress
  output logic         tile_classified,
  output logic         all_classified
);

  localparam int QUEUE_DEPTH = 64;
  localparam int GROUPS = QUEUE_DEPTH / 16;
  localparam int RING_DEPTH = 16;

  function automatic logic [1:0] mask_high(input logic [7:0] mask);
    logic upper;
    logic lower;
    upper = mask[1] | mask[3] | mask[5] | mask[7];
    lower = upper ? ((mask[1] & mask[0]) | (mask[3] & mask[2]) | (mask[5] & mask[4]) | (mask[7] & mask[6]))
                  : (mask[0] | mask[2] | mask[4] | mask[6]);
    return {upper, lower};
  endfunction

  function automatic logic [1:0] row_high(input logic [15:0] highs);
    logic upper;
    logic lower;
    upper = 1'b0;
    lower = 1'b0;
    for (int x = 0; x < 8; x++) begin
      upper = upper | highs[2*x+1];
    end
    for (int x = 0; x < 8; x++) begin
      lower = lower | (highs[2*x] & (highs[2*x+1] | ~upper));
    end
    return {upper, lower};
  endfunction

  // A pixel holds one fragment when its four samples name the same one (0x00, 0x55, 0xAA, 0xFF).
  function automatic logic one_fragment(input logic [7:0] mask);
    return (mask[7:6] == mask[1:0]) & (mask[5:4] == mask[1:0]) & (mask[3:2] == mask[1:0]);
  endfunction

  function automatic logic [3:0] plane_bit(input logic [7:0] mask);
    return 4'd1 << mask[1:0];
  endfunction

  function automatic logic [3:0] row_count(input logic [7:0] queued);
    logic [3:0] total;
    total = 4'd0;
    for (int x = 0; x < 8; x++) begin
      total = total + {3'd0, queued[x]};
    end
    return total;
  endfunction

  // WALK
  logic [12:0] tiles_x_last;
  logic [12:0] tiles_y_last;
  logic        walk_active;
  logic [12:0] walk_tx;
  logic [12:0] walk_ty;
  logic [25:0] walk_idx;
  logic        walk_last;
  logic        mask_grant;
  logic        ring_grant;

  logic [4:0] inflight;
  logic [4:0] ring_count;
  logic [6:0] single_count;
  logic [6:0] mixed_count;
  logic       mask_allowed;

  assign walk_last = (walk_tx == tiles_x_last) & (walk_ty == tiles_y_last);
  assign mask_grant = request_grant & ~request_ring;
  assign ring_grant = request_grant & request_ring;

  // The gates of the registers behind the core reset are instantiated, since synthesis keeps the
  // enable multiplexer of every such register.
  logic frame_clk;

  rsv_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (!rst_n || frame_start),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      tiles_x_last <= '0;
      tiles_y_last <= '0;
    end else begin
      tiles_x_last <= tiles_x - 13'd1;
      tiles_y_last <= tiles_y - 13'd1;
    end
  end

  logic walk_clk;

  rsv_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (!rst_n || frame_start || mask_grant),
    .test_mode (test_mode),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_tx <= '0;
      walk_ty <= '0;
      walk_idx <= '0;
    end else if (frame_start) begin
      walk_active <= 1'b1;
      walk_tx <= '0;
      walk_ty <= '0;
      walk_idx <= '0;
    end else begin
      walk_active <= ~walk_last;
      walk_idx <= walk_idx + 26'd1;
      if (walk_tx == tiles_x_last) begin
        walk_tx <= '0;
        walk_ty <= walk_ty + 13'd1;
      end else begin
        walk_tx <= walk_tx + 13'd1;
      end
    end
  end

  // RING REQUEST FIFO
  logic [29:0] ring_entry [RING_DEPTH];
  logic [3:0]  ring_write_pointer;
  logic [3:0]  ring_read_pointer;
  logic        ring_push;
  logic [29:0] ring_push_data;

  // The entries' gates sit behind one gate of the queue, so that the clock tree reaches one gate, not
  // every entry, in the cycles when nothing is written.
  logic ring_clk;

  rsv_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_push),
    .test_mode (test_mode),
    .gated_clk (ring_clk)
  );

  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_ring_entry
    logic        entry_clk;
    logic [29:0] request;

    rsv_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (ring_push && ring_write_pointer == 4'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request <= ring_push_data;
    end

    assign ring_entry[e] = request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      ring_write_pointer <= '0;
      ring_read_pointer <= '0;
    end else begin
      if (ring_push) begin
        ring_write_pointer <= ring_write_pointer + 4'd1;
      end
      if (ring_grant) begin
        ring_read_pointer <= ring_read_pointer + 4'd1;
      end
    end
  end

  // REQUEST REGISTER
  // A mask read claims an entry in both queues and a ring FIFO place until its decode has pushed.
  assign mask_allowed = walk_active
                      & ({2'd0, inflight} + {2'd0, ring_count} < 7'(RING_DEPTH))
                      & (single_count + {2'd0, inflight} < 7'(QUEUE_DEPTH))
                      & (mixed_count + {2'd0, inflight} < 7'(QUEUE_DEPTH));

  // A granted request drops for one cycle so that the next one sees the updated counts.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      request_valid <= 1'b0;
      request_ring <= 1'b0;
      request_idx <= '0;
      request_flags <= '0;
    end else begin
      request_valid <= ~request_grant & ((ring_count != 5'd0) | mask_allowed);
      request_ring <= (ring_count != 5'd0);
      if (ring_count != 5'd0) begin
        {request_flags, request_idx} <= ring_entry[ring_read_pointer];
      end else begin
        request_flags <= '0;
        request_idx <= walk_idx;
      end
    end
  end

  // DECODE: PIXEL STAGE
  logic         pixel_valid;
  logic         pixel_ring;
  logic [3:0]   pixel_flags;
  logic [127:0] pixel_high;
  logic [63:0]  pixel_queued;
  logic [7:0]   pixel_row_single;     // every pixel of the row holds one fragment
  logic [31:0]  pixel_row_planes;     // planes that the row's one-fragment pixels use

  logic [7:0]  return_row_single;
  logic [31:0] return_row_planes;

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      return_row_single[y] = 1'b1;
      return_row_planes[4*y +: 4] = 4'd0;
      for (int x = 0; x < 8; x++) begin
        return_row_single[y] = return_row_single[y] & one_fragment(return_data[64*y+8*x +: 8]);
        return_row_planes[4*y +: 4] = return_row_planes[4*y +: 4] | plane_bit(return_data[64*y+8*x +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      pixel_ring <= return_ring;
      pixel_flags <= return_flags;
      for (int p = 0; p < 64; p++) begin
        pixel_high[2*p +: 2] <= mask_high(return_data[8*p +: 8]);
        pixel_queued[p] <= (return_data[8*p +: 8] != 8'd0);
      end
      pixel_row_single <= return_row_single;
      pixel_row_planes <= return_row_planes;
    end
  end

  // DECODE: ROW STAGE
  logic        row_valid;
  logic        row_ring;
  logic [3:0]  row_flags;
  logic [15:0] row_highs;
  logic [31:0] row_counts;
  logic [7:0]  corner_highs;
  logic        row_single;
  logic [3:0]  row_planes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      row_ring <= pixel_ring;
      row_flags <= pixel_flags;
      for (int y = 0; y < 8; y++) begin
        row_highs[2*y +: 2] <= row_high(pixel_high[16*y +: 16]);
        row_counts[4*y +: 4] <= row_count(pixel_queued[8*y +: 8]);
      end
      corner_highs <= pixel_high[71:64];
      row_single <= &pixel_row_single;
      row_planes <= pixel_row_planes[3:0] | pixel_row_planes[7:4] | pixel_row_planes[11:8]
                  | pixel_row_planes[15:12] | pixel_row_planes[19:16] | pixel_row_planes[23:20]
                  | pixel_row_planes[27:24] | pixel_row_planes[31:28];
    end
  end

  // DECODE: TILE STAGE
  logic [12:0] return_tx;
  logic [12:0] return_ty;
  logic [25:0] return_idx;
  logic [3:0]  return_tile_flags;
  logic        return_last;
  logic [6:0]  tile_pixels;
  logic [3:0]  corner_inside;
  logic [2:0]  corner_count;
  logic [23:0] tile_row_counts;
  logic [14:0] tile_ring_counts;

  assign return_tile_flags = {return_tx == tiles_x_last, return_tx == 13'd0,
                              return_ty == tiles_y_last, return_ty == 13'd0};
  assign return_last = (return_tx == tiles_x_last) & (return_ty == tiles_y_last);

  always_comb begin
    tile_pixels = 7'd0;
    for (int y = 0; y < 8; y++) begin
      tile_pixels = tile_pixels + {3'd0, row_counts[4*y +: 4]};
    end
  end

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      tile_row_counts[3*y +: 3] = {1'b0, row_highs[2*y +: 2]} + 3'd1;
    end
  end

  // Corner (-1,-1), (8,-1), (-1,8), (8,8) lies outside when either of its edges does.
  assign corner_inside[0] = ~row_flags[0] & ~row_flags[2];
  assign corner_inside[1] = ~row_flags[0] & ~row_flags[3];
  assign corner_inside[2] = ~row_flags[1] & ~row_flags[2];
  assign corner_inside[3] = ~row_flags[1] & ~row_flags[3];

  always_comb begin
    corner_count = 3'd0;
    for (int c = 0; c < 4; c++) begin
      if (corner_inside[c] && ({1'b0, corner_highs[2*c +: 2]} + 3'd1) > corner_count) begin
        corner_count = {1'b0, corner_highs[2*c +: 2]} + 3'd1;
      end
    end
  end

  assign tile_ring_counts = {corner_count,
                             row_flags[3] ? 3'd0 : tile_row_counts[11:9],
                             row_flags[2] ? 3'd0 : tile_row_counts[8:6],
                             row_flags[1] ? 3'd0 : tile_row_counts[5:3],
                             row_flags[0] ? 3'd0 : tile_row_counts[2:0]};

  logic        decoded_valid;
  logic        decoded_ring;
  logic        decoded_single;
  logic [3:0]  decoded_planes;
  logic        decoded_last;
  logic [25:0] decoded_idx;
  logic [3:0]  decoded_flags;
  logic [6:0]  decoded_pixels;
  logic [23:0] decoded_row_counts;
  logic [14:0] decoded_ring_counts;

  logic return_clk;

  rsv_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (!rst_n || frame_start || (row_valid && !row_ring)),
    .test_mode (test_mode),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n || frame_start) begin
      return_tx <= '0;
      return_ty <= '0;
      return_idx <= '0;
    end else begin
      return_idx <= return_idx + 26'd1;
      if (return_tx == tiles_x_last) begin
        return_tx <= '0;
        return_ty <= return_ty + 13'd1;
      end else begin
        return_tx <= return_tx + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      decoded_ring <= row_ring;
      decoded_single <= row_single;
      decoded_planes <= row_planes;
      decoded_last <= return_last;
      decoded_idx <= return_idx;
      decoded_flags <= return_tile_flags;
      decoded_pixels <= tile_pixels;
      decoded_row_counts <= tile_row_counts;
      decoded_ring_counts <= tile_ring_counts;
    end
  end

  // QUEUE WRITES
  logic single_push;
  logic mixed_push;
  logic mixed_complete;

  assign single_push = decoded_valid & ~decoded_ring & decoded_single;
  assign mixed_push = decoded_valid & ~decoded_ring & ~decoded_single;
  assign mixed_complete = decoded_valid & decoded_ring;
  assign ring_push = mixed_push;
  assign ring_push_data = {decoded_flags, decoded_idx};

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      tile_classified <= 1'b0;
      all_classified <= 1'b0;
    end else begin
      tile_classified <= decoded_valid & ~decoded_ring;
      if (decoded_valid && !decoded_ring && decoded_last) begin
        all_classified <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      inflight <= '0;
      ring_count <= '0;
    end else begin
      if (mask_grant && !(decoded_valid && !decoded_ring)) begin
        inflight <= inflight + 5'd1;
      end else if (!mask_grant && decoded_valid && !decoded_ring) begin
        inflight <= inflight - 5'd1;
      end
      if (ring_push && !ring_grant) begin
        ring_count <= ring_count + 5'd1;
      end else if (!ring_push && ring_grant) begin
        ring_count <= ring_count - 5'd1;
      end
    end
  end

  // SINGLE-TILE QUEUE
  // A tile whose pixels each hold one fragment is copied; each entry keeps the planes that it reads.
  logic [29:0] single_entry [QUEUE_DEPTH];
  logic [5:0]  single_write_pointer;
  logic [5:0]  single_read_pointer;

  logic single_clk;

  rsv_clock_gate u_single_gate (
    .clk       (clk),
    .enable    (single_push),
    .test_mode (test_mode),
    .gated_clk (single_clk)
  );

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_single_entry
    logic        entry_clk;
    logic [29:0] tile;

    rsv_clock_gate u_gate (
      .clk       (single_clk),
      .enable    (single_push && single_write_pointer == 6'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile <= {decoded_planes, decoded_idx};
    end

    assign single_entry[e] = tile;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      single_write_pointer <= '0;
      single_read_pointer <= '0;
      single_count <= '0;
      single_valid <= 1'b0;
    end else begin
      if (single_push) begin
        single_write_pointer <= single_write_pointer + 6'd1;
      end
      if (single_pop) begin
        single_read_pointer <= single_read_pointer + 6'd1;
      end
      single_count <= single_count + {6'd0, single_push} - {6'd0, single_pop};
      single_valid <= (single_count != 7'd0) & ~single_pop;
    end
  end

  // The head loads a cycle after its entry or the read pointer may have changed, as it would in every cycle.
  logic single_head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_head_load <= 1'b1;
    end else begin
      single_head_load <= single_push | single_pop | frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (single_head_load) begin
      {single_planes, single_idx} <= single_entry[single_read_pointer];
    end
  end

  // MIXED-TILE QUEUE
  // Part A is written when the mask block decodes, part B when the ring masks return.
  logic [60:0] mixed_entry_a [QUEUE_DEPTH];
  logic [14:0] mixed_entry_b [QUEUE_DEPTH];
  logic [5:0]  mixed_write_pointer;
  logic [5:0]  mixed_ring_pointer;
  logic [5:0]  mixed_read_pointer;
  logic [6:0]  mixed_ready_count;
  logic        mixed_ready;
  logic [60:0] mixed_head_a;
  logic [14:0] mixed_head_b;

  logic mixed_a_clk;
  logic mixed_b_clk;

  rsv_clock_gate u_mixed_a_gate (
    .clk       (clk),
    .enable    (mixed_push),
    .test_mode (test_mode),
    .gated_clk (mixed_a_clk)
  );

  rsv_clock_gate u_mixed_b_gate (
    .clk       (clk),
    .enable    (mixed_complete),
    .test_mode (test_mode),
    .gated_clk (mixed_b_clk)
  );

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_mixed_entry
    logic        part_a_clk;
    logic        part_b_clk;
    logic [60:0] tile;
    logic [14:0] ring_counts;

    rsv_clock_gate u_gate_a (
      .clk       (mixed_a_clk),
      .enable    (mixed_push && mixed_write_pointer == 6'(e)),
      .test_mode (test_mode),
      .gated_clk (part_a_clk)
    );

    rsv_clock_gate u_gate_b (
      .clk       (mixed_b_clk),
      .enable    (mixed_complete && mixed_ring_pointer == 6'(e)),
      .test_mode (test_mode),
      .gated_clk (part_b_clk)
    );

    always_ff @(posedge part_a_clk) begin
      tile <= {decoded_pixels, decoded_row_counts, decoded_flags, decoded_idx};
    end

    always_ff @(posedge part_b_clk) begin
      ring_counts <= decoded_ring_counts;
    end

    assign mixed_entry_a[e] = tile;
    assign mixed_entry_b[e] = ring_counts;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      mixed_write_pointer <= '0;
      mixed_ring_pointer <= '0;
      mixed_read_pointer <= '0;
      mixed_count <= '0;
      mixed_ready_count <= '0;
      mixed_ready <= 1'b0;
      mixed_valid <= 1'b0;
    end else begin
      if (mixed_push) begin
        mixed_write_pointer <= mixed_write_pointer + 6'd1;
      end
      if (mixed_complete) begin
        mixed_ring_pointer <= mixed_ring_pointer + 6'd1;
      end
      if (mixed_pop) begin
        mixed_read_pointer <= mixed_read_pointer + 6'd1;
      end
      mixed_count <= mixed_count + {6'd0, mixed_push} - {6'd0, mixed_pop};
      mixed_ready_count <= mixed_ready_count + {6'd0, mixed_complete} - {6'd0, mixed_pop};
      mixed_ready <= (mixed_ready_count != 7'd0) & ~mixed_pop;
      mixed_valid <= mixed_ready & ~mixed_pop;
    end
  end

  // MIXED HEAD
  // The head is read in two register stages, an entry of each group of sixteen and then the group, since
  // the queue spreads along the spine. The valid flag passes mixed_ready to wait the extra cycle.
  logic [60:0] mixed_group_a [GROUPS];
  logic [14:0] mixed_group_b [GROUPS];
  logic [1:0]  mixed_group_pick;
  logic        mixed_group_load;
  logic        mixed_head_load;

  // Each stage loads a cycle after its input may have changed, so it holds what it would load anyway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mixed_group_load <= 1'b1;
      mixed_head_load <= 1'b1;
    end else begin
      mixed_group_load <= mixed_push | mixed_complete | mixed_pop | frame_start;
      mixed_head_load <= mixed_group_load;
    end
  end

  always_ff @(posedge clk) begin
    if (mixed_group_load) begin
      for (int g = 0; g < GROUPS; g++) begin
        mixed_group_a[g] <= mixed_entry_a[{2'(g), mixed_read_pointer[3:0]}];
        mixed_group_b[g] <= mixed_entry_b[{2'(g), mixed_read_pointer[3:0]}];
      end
      mixed_group_pick <= mixed_read_pointer[5:4];
    end
  end

  always_ff @(posedge clk) begin
    if (mixed_head_load) begin
      mixed_head_a <= mixed_group_a[mixed_group_pick];
      mixed_head_b <= mixed_group_b[mixed_group_pick];
    end
  end

  assign {mixed_pixels, mixed_counts[23:0], mixed_flags, mixed_idx} = mixed_head_a;
  assign mixed_drained = all_classified & (mixed_count == 7'd0);
  assign mixed_counts[38:24] = mixed_head_b;

endmodule
