// Load distributor: per-slice queued taps and slots, and the pick of a slice for each mixed tile.
module rsv_distributor
  import rsv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // mixed-tile queue head
  input  logic                   mixed_valid,
  input  logic [25:0]            mixed_idx,
  input  logic [3:0]             mixed_flags,
  input  logic [38:0]            mixed_counts,
  input  logic [6:0]             mixed_pixels,
  input  logic                   mixed_drained,
  output logic                   mixed_pop,

  // filter set of each tile, bound in queue order
  output logic                   claim_valid,
  input  logic                   claim_set,
  input  logic                   write_held,
  input  logic                   swap_pending,

  // walker channels
  input  logic [1:0]             channel_busy,
  input  logic [1:0][2:0]        channel_slice,

  // load reports and finished tiles
  input  logic [SLICES-1:0][6:0] occ_retire,
  input  logic                   free_valid,
  input  logic [2:0]             free_slice,
  input  logic                   free_slot,

  // pick
  output logic                   pick_valid,
  output logic                   pick_set,
  output logic [2:0]             pick_slice,
  output logic                   pick_slot,
  output logic [25:0]            pick_idx,
  output logic [3:0]             pick_flags,
  output logic [38:0]            pick_counts
);

  localparam int PICK_GAP = 4;
  localparam int SMALL_PIXELS = 16;
  localparam int ASIDE = 4;
  localparam int ASIDE_BITS = $clog2(ASIDE);

  logic [SLICES-1:0][12:0] queued_taps;
  logic [SLICES-1:0][1:0]  slot_busy;
  logic [SLICES-1:0][6:0]  retire;
  logic [12:0]             tile_taps;
  logic [2:0]              rotation;
  logic [2:0]              gap;
  logic                    offer;
  logic                    compare_offer;
  logic                    order_offer;
  logic                    win_valid;
  logic                    from_aside;
  logic                    head_small;
  logic                    set_aside;
  logic                    pipeline_idle;
  logic                    head_offer;
  logic                    aside_offer;

  // SET-ASIDE TILES
  // A tile with few queued pixels leaves its slice idle while the next tile fills the other slot. Up to
  // ASIDE such tiles are held back and picked once the mixed-tile queue has drained at the end of the frame,
  // or at once while a weight write is held. A tile takes its filter set when it leaves the queue, set
  // aside or picked, so sets still follow the tile order and a set-aside tile counts as resident. No tile
  // is set aside while a commit is pending, so that the swap still comes with a pick.
  logic [ASIDE-1:0][76:0] aside_entry;
  logic [ASIDE_BITS-1:0]  aside_write_pointer;
  logic [ASIDE_BITS-1:0]  aside_read_pointer;
  logic [ASIDE_BITS:0]    aside_count;
  logic                   aside_space;
  logic                   aside_open;
  logic [25:0]            aside_idx;
  logic [3:0]             aside_flags;
  logic [38:0]            aside_counts;
  logic [6:0]             aside_pixels;
  logic                   aside_set;

  assign aside_space = (aside_count != (ASIDE_BITS + 1)'(ASIDE));
  assign pipeline_idle = ~compare_offer & ~order_offer & ~win_valid;
  assign head_small = (mixed_pixels < 7'(SMALL_PIXELS));
  assign aside_open = aside_space & ~swap_pending & ~write_held;
  assign set_aside = mixed_valid & head_small & aside_open & pipeline_idle & ~pick_valid;
  assign head_offer = mixed_valid & ~(head_small & aside_open);
  assign aside_offer = (aside_count != '0) & (mixed_drained | write_held);
  assign {aside_set, aside_pixels, aside_counts, aside_flags, aside_idx} = aside_entry[aside_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aside_write_pointer <= '0;
      aside_read_pointer <= '0;
      aside_count <= '0;
    end else begin
      if (set_aside) begin
        aside_write_pointer <= aside_write_pointer + 1'b1;
      end
      if (win_valid && from_aside) begin
        aside_read_pointer <= aside_read_pointer + 1'b1;
      end
      aside_count <= aside_count + (ASIDE_BITS + 1)'(set_aside) - (ASIDE_BITS + 1)'(win_valid & from_aside);
    end
  end

  always_ff @(posedge clk) begin
    if (set_aside) begin
      aside_entry[aside_write_pointer] <= {claim_set, mixed_pixels, mixed_counts, mixed_flags, mixed_idx};
    end
  end

  // LOAD REPORTS
  // The copy loads only when the reports differ from it. Its gate and those below are instantiated,
  // since synthesis keeps the enable multiplexer of every register behind the core reset.
  logic retire_clk;

  rsv_clock_gate u_retire_gate (
    .clk       (clk),
    .enable    (!rst_n || (occ_retire != retire)),
    .test_mode (test_mode),
    .gated_clk (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    if (!rst_n) begin
      retire <= '0;
    end else begin
      retire <= occ_retire;
    end
  end

  // CANDIDATES
  // Only one pick is in the three stages at a time, and the next offer waits until the walker and the
  // slot and tap counts show the last one.
  logic [SLICES-1:0]       candidate;
  logic [SLICES-1:0][13:0] key;
  logic [SLICES-1:0][2:0]  distance;
  logic [SLICES-1:0]       compare_candidate;
  logic [SLICES-1:0][13:0] compare_key;
  logic [SLICES-1:0][2:0]  compare_distance;

  assign offer = (head_offer | aside_offer) & (channel_busy != 2'b11) & (gap == 3'd0) & pipeline_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_aside <= 1'b0;
    end else if (offer) begin
      from_aside <= aside_offer & (write_held | ~head_offer);
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      candidate[s] = (slot_busy[s] != 2'b11);
      for (int c = 0; c < 2; c++) begin
        if (channel_busy[c] && channel_slice[c] == 3'(s)) begin
          candidate[s] = 1'b0;
        end
      end
      // Fewer queued taps first, then the slice with both slots free.
      key[s] = {queued_taps[s], slot_busy[s] != 2'b00};
      distance[s] = (3'(s) >= rotation) ? 3'(s) - rotation : 3'(s) + 3'(SLICES) - rotation;
    end
  end

  // Each stage loads only behind an offer, which is all that the winner reads. The gates of these
  // registers behind the core reset are instantiated, since synthesis keeps their enable multiplexers.
  logic compare_clk;
  logic order_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_offer <= 1'b0;
    end else begin
      compare_offer <= offer;
    end
  end

  rsv_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (!rst_n || offer),
    .test_mode (test_mode),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (!rst_n) begin
      compare_candidate <= '0;
      compare_key <= '0;
      compare_distance <= '0;
    end else begin
      compare_candidate <= candidate;
      compare_key <= key;
      compare_distance <= distance;
    end
  end

  // PAIRWISE ORDER
  logic [SLICES-1:0]             order_candidate;
  logic [SLICES-1:0][SLICES-1:0] ahead;               // [s][r]: slice r goes before slice s

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_offer <= 1'b0;
    end else begin
      order_offer <= compare_offer;
    end
  end

  rsv_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (!rst_n || compare_offer),
    .test_mode (test_mode),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (!rst_n) begin
      order_candidate <= '0;
      ahead <= '0;
    end else begin
      order_candidate <= compare_candidate;
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < SLICES; r++) begin
          ahead[s][r] <= (r != s) & compare_candidate[r]
                       & ((compare_key[r] < compare_key[s])
                          | ((compare_key[r] == compare_key[s]) & (compare_distance[r] < compare_distance[s])));
        end
      end
    end
  end

  // WINNER
  logic [SLICES-1:0] beats_all;
  logic [SLICES-1:0] win;
  logic [2:0]        win_slice;
  logic              win_slot;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      beats_all[s] = order_candidate[s] & (ahead[s] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win <= '0;
    end else begin
      win_valid <= order_offer & (order_candidate != '0);
      win <= beats_all;
    end
  end

  always_comb begin
    win_slice = 3'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (win[s]) begin
        win_slice = 3'(s);
      end
    end
  end

  // lower free slot
  assign win_slot = slot_busy[win_slice][0];
  assign mixed_pop = (win_valid & ~from_aside) | set_aside;

  // PICK
  logic pick_aside;
  logic pick_aside_set;

  assign pick_set = pick_aside ? pick_aside_set : claim_set;
  assign claim_valid = (pick_valid & ~pick_aside) | set_aside;

  logic pick_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= win_valid;
    end
  end

  rsv_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (!rst_n || win_valid),
    .test_mode (test_mode),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      pick_aside <= 1'b0;
      pick_aside_set <= 1'b0;
      pick_slice <= '0;
      pick_slot <= 1'b0;
      pick_idx <= '0;
      pick_flags <= '0;
      pick_counts <= '0;
    end else begin
      pick_aside <= from_aside;
      pick_aside_set <= aside_set;
      pick_slice <= win_slice;
      pick_slot <= win_slot;
      pick_idx <= from_aside ? aside_idx : mixed_idx;
      pick_flags <= from_aside ? aside_flags : mixed_flags;
      pick_counts <= from_aside ? aside_counts : mixed_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      rotation <= '0;
    end else if (win_valid) begin
      gap <= 3'(PICK_GAP);
      rotation <= (win_slice == 3'(SLICES - 1)) ? 3'd0 : win_slice + 3'd1;
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

  // SLOTS AND QUEUED TAPS
  always_ff @(posedge clk) begin
    logic [6:0] pixels;
    pixels = from_aside ? aside_pixels : mixed_pixels;
    if (order_offer) begin
      tile_taps <= {1'b0, pixels, 5'd0} + {4'd0, pixels, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < 2; t++) begin
          if (win_valid && win[s] && slot_busy[s][0] == 1'(t)) begin
            slot_busy[s][t] <= 1'b1;
          end else if (free_valid && free_slice == 3'(s) && free_slot == 1'(t)) begin
            slot_busy[s][t] <= 1'b0;
          end
        end
      end
    end
  end

  // A slice's count changes only with a win or a report of its own.
  for (genvar s = 0; s < SLICES; s++) begin : g_taps
    logic won;
    logic taps_clk;

    assign won = win_valid & win[s];

    rsv_clock_gate u_taps_gate (
      .clk       (clk),
      .enable    (!rst_n || won || (retire[s] != 7'd0)),
      .test_mode (test_mode),
      .gated_clk (taps_clk)
    );

    always_ff @(posedge taps_clk) begin
      if (!rst_n) begin
        queued_taps[s] <= '0;
      end else begin
        queued_taps[s] <= queued_taps[s] + (won ? tile_taps : 13'd0) - {6'd0, retire[s]};
      end
    end
  end

endmodule
