// Broadcast unit: merges copied-tile row beats into entries and sends each as a two-beat write frame.
module rsv_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // row beats from the return router
  input  logic         write_valid,
  input  logic [4:0]   write_tag,
  input  logic [511:0] write_data,

  // reservations by the walker
  input  logic         alloc,
  output logic         space,
  input  logic         tile_push,
  input  logic [25:0]  tile_idx,
  output logic         tile_space,
  input  logic [30:0]  dst_high,

  // write frames
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic [255:0] out_data,
  output logic [30:0]  out_dst_high,
  output logic [2:0]   out_row,
  output logic         out_last
);

  localparam int ENTRIES = 40;
  localparam int TILES = 8;

  // BEAT TAG
  logic       tag_mask;         // the tile's mask block
  logic       tag_lanes_all;    // the tile uses one plane
  logic [1:0] tag_plane;
  logic       tag_row_last;
  logic       row_beat;
  logic       row_done;

  assign {tag_mask, tag_lanes_all, tag_plane, tag_row_last} = write_tag;
  assign row_beat = write_valid & ~tag_mask;
  assign row_done = row_beat & tag_row_last;

  // PIXEL PLANES
  // A copied tile's rows come back in order after its mask block, so one register holds the planes of the
  // tile being filled. The plane of a one-fragment pixel is the index in its mask's low two bits. The
  // planes of the row being filled are registered apart, so that no row select lies ahead of the lane
  // selects of the row assembly.
  logic [127:0] pixel_planes;
  logic [2:0]   fill_row;
  logic [15:0]  row_planes;
  logic [15:0]  mask_row_planes;         // row 0 of the mask block
  logic [7:0]   lane_write;
  logic         planes_clk;
  logic         row_planes_clk;

  for (genvar p = 0; p < 8; p++) begin : g_mask_row
    assign mask_row_planes[2*p +: 2] = write_data[8*p +: 2];
  end

  rsv_clock_gate u_planes_gate (
    .clk       (clk),
    .enable    (write_valid & tag_mask),
    .test_mode (test_mode),
    .gated_clk (planes_clk)
  );

  always_ff @(posedge planes_clk) begin
    for (int p = 0; p < 64; p++) begin
      pixel_planes[2*p +: 2] <= write_data[8*p +: 2];
    end
  end

  rsv_clock_gate u_row_planes_gate (
    .clk       (clk),
    .enable    ((write_valid & tag_mask) | row_done),
    .test_mode (test_mode),
    .gated_clk (row_planes_clk)
  );

  logic [2:0] next_row;

  assign next_row = fill_row + 3'd1;

  always_ff @(posedge row_planes_clk) begin
    row_planes <= tag_mask ? mask_row_planes : pixel_planes[16*next_row +: 16];
  end

  for (genvar x = 0; x < 8; x++) begin : g_lane_write
    assign lane_write[x] = tag_lanes_all | (row_planes[2*x +: 2] == tag_plane);
  end

  // ROW ASSEMBLY
  // The beats of a row before its last one leave their pixels in the assembly register, lane by lane, and
  // the last beat writes the entry with its own pixels and the assembled rest. A row of a tile on one
  // plane is a single beat and passes straight through.
  logic [511:0] assembly;
  logic [511:0] write_word;

  for (genvar x = 0; x < 8; x++) begin : g_assembly
    logic lane_clk;

    rsv_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_beat & ~tag_row_last & lane_write[x]),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      assembly[64*x +: 64] <= write_data[64*x +: 64];
    end

    // The entries' shared input moves only with the last beat of a row, not with every return beat.
    assign write_word[64*x +: 64] = !row_done ? '0
                                  : lane_write[x] ? write_data[64*x +: 64] : assembly[64*x +: 64];
  end

  // ENTRIES
  // Entries are reserved, filled and sent in one circular order, as the fabric returns in order, so a
  // completed row goes to the entry after the last one filled. The entries' gates sit behind one gate that
  // opens for the last beat of a row alone.
  logic [511:0] entry_data [ENTRIES];
  logic [5:0]   fill_entry;
  logic         row_clk;

  rsv_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_done),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [511:0] row;

    rsv_clock_gate u_gate (
      .clk       (row_clk),
      .enable    (fill_entry == 6'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= write_word;
    end

    assign entry_data[e] = row;
  end

  // RESERVATIONS
  // The reserved count is lowered a cycle after an entry is sent, from a registered release, which keeps
  // the frame output out of the walker's space check. The stored beats are the difference of two running
  // totals, each raised by its own event; modulo 64 they stay apart, since at most 40 beats are stored.
  logic [5:0] reserved_count;
  logic [5:0] filled_total;
  logic [5:0] sent_total;
  logic       stored;
  logic       release_entry;
  logic       released;

  assign space = (reserved_count < 6'(ENTRIES));
  assign stored = (filled_total != sent_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_entry <= '0;
      fill_row <= '0;
      reserved_count <= '0;
      filled_total <= '0;
      sent_total <= '0;
      released <= 1'b0;
    end else begin
      if (row_done) begin
        fill_entry <= (fill_entry == 6'(ENTRIES - 1)) ? 6'd0 : fill_entry + 6'd1;
        fill_row <= fill_row + 3'd1;
      end
      if (alloc && !released) begin
        reserved_count <= reserved_count + 6'd1;
      end else if (!alloc && released) begin
        reserved_count <= reserved_count - 6'd1;
      end
      if (row_done) begin
        filled_total <= filled_total + 6'd1;
      end
      if (release_entry) begin
        sent_total <= sent_total + 6'd1;
      end
      released <= release_entry;
    end
  end

  // TILE ADDRESSES
  // Pointers carry a wrap bit, so a waiting tile is seen by comparison; the count for the space check is
  // lowered a cycle late, as the reserved count is.
  logic [30:0] tile_dst [TILES];
  logic [3:0]  tile_write_pointer;
  logic [3:0]  tile_read_pointer;
  logic [3:0]  tile_count;
  logic        tile_waiting;
  logic        tile_pop;
  logic        tile_popped;

  assign tile_space = (tile_count < 4'(TILES));
  assign tile_waiting = (tile_write_pointer != tile_read_pointer);

  always_ff @(posedge clk) begin
    if (tile_push) begin
      tile_dst[tile_write_pointer[2:0]] <= dst_high + {5'd0, tile_idx};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_write_pointer <= '0;
      tile_read_pointer <= '0;
      tile_count <= '0;
      tile_popped <= 1'b0;
    end else begin
      if (tile_push) begin
        tile_write_pointer <= tile_write_pointer + 4'd1;
      end
      if (tile_pop) begin
        tile_read_pointer <= tile_read_pointer + 4'd1;
      end
      tile_count <= tile_count + {3'd0, tile_push} - {3'd0, tile_popped};
      tile_popped <= tile_pop;
    end
  end

  // FRAME OUTPUT
  // The read is two register stages. The first selects within each group of entries, one of 80 halves
  // hot, and only the group that holds the selected half loads; a registered one-hot of that group picks
  // its word in the second stage. Both stages stall together on out_ready. Each group's word is a
  // register of its own block: written as one array from the groups' gated clocks, it read as a memory
  // with a write port on each clock, which the sign-off RTL reader could not map.
  localparam int GROUPS = 4;
  localparam int GROUP_HALVES = 2 * ENTRIES / GROUPS;

  logic [2*ENTRIES-1:0] read_slot;         // selects bits 127:0 of the output word
  logic [2*ENTRIES-1:0] read_slot_upper;   // a copy for bits 255:128, to halve each bit's fanout
  logic [GROUPS-1:0]    read_group;        // the group that holds the selected half
  logic [GROUPS-1:0]    pick_group;
  logic                 read_half;
  logic [2:0]           read_row;
  logic                 load;
  logic                 advance;
  logic                 pick_advance;
  logic                 pick_valid;
  logic                 pick_sop;
  logic                 pick_eop;
  logic [30:0]          pick_dst_high;
  logic [2:0]           pick_row;
  logic                 pick_last;
  logic [255:0]         group_data [GROUPS];   // the groups' registers, as wires
  logic [255:0]         merged;
  logic                 out_clk;

  assign advance = ~out_valid | out_ready;
  assign pick_advance = ~pick_valid | advance;
  assign load = pick_advance & stored & tile_waiting;
  assign release_entry = load & read_half;
  assign tile_pop = release_entry & (read_row == 3'd7);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic         group_clk;
    logic [255:0] selected;

    assign read_group[g] = |read_slot[g*GROUP_HALVES +: GROUP_HALVES];

    always_comb begin
      selected = '0;
      for (int h = 0; h < GROUP_HALVES; h++) begin
        selected[127:0] = selected[127:0]
                        | ({128{read_slot[g*GROUP_HALVES+h]}}
                           & entry_data[(g*GROUP_HALVES+h)/2][256*(h%2) +: 128]);
        selected[255:128] = selected[255:128]
                          | ({128{read_slot_upper[g*GROUP_HALVES+h]}}
                             & entry_data[(g*GROUP_HALVES+h)/2][256*(h%2)+128 +: 128]);
      end
    end

    rsv_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (load & read_group[g]),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    logic [255:0] word;

    always_ff @(posedge group_clk) begin
      word <= selected;
    end

    assign group_data[g] = word;
  end

  always_comb begin
    merged = '0;
    for (int g = 0; g < GROUPS; g++) begin
      merged = merged | ({256{pick_group[g]}} & group_data[g]);
    end
  end

  // select stage
  // The gates of the registers behind the core reset are instantiated, since synthesis keeps the
  // enable multiplexer of every such register. Each such block loads whenever its gate opens.
  logic select_clk;
  logic frame_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= '0;
      pick_valid <= 1'b0;
    end else begin
      if (release_entry) begin
        read_row <= read_row + 3'd1;
      end
      if (pick_advance) begin
        pick_valid <= load;
      end
    end
  end

  rsv_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (!rst_n || load),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      read_slot <= (2*ENTRIES)'(1);
      read_slot_upper <= (2*ENTRIES)'(1);
      pick_group <= '0;
      read_half <= 1'b0;
      pick_sop <= 1'b0;
      pick_eop <= 1'b0;
      pick_dst_high <= '0;
      pick_row <= '0;
      pick_last <= 1'b0;
    end else begin
      read_slot <= {read_slot[2*ENTRIES-2:0], read_slot[2*ENTRIES-1]};
      read_slot_upper <= {read_slot_upper[2*ENTRIES-2:0], read_slot_upper[2*ENTRIES-1]};
      pick_group <= read_group;
      read_half <= ~read_half;
      pick_sop <= ~read_half;
      pick_eop <= read_half;
      pick_dst_high <= tile_dst[tile_read_pointer[2:0]];
      pick_row <= read_row;
      pick_last <= read_half & (read_row == 3'd7);
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= pick_valid;
    end
  end

  rsv_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (!rst_n || (advance && pick_valid)),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_dst_high <= '0;
      out_row <= '0;
      out_last <= 1'b0;
    end else begin
      out_sop <= pick_sop;
      out_eop <= pick_eop;
      out_dst_high <= pick_dst_high;
      out_row <= pick_row;
      out_last <= pick_last;
    end
  end

  rsv_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (advance & pick_valid),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= merged;
  end

endmodule
