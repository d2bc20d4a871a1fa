// Write merge: frame arbitration of the broadcast unit and the column pixel trunks onto the write stream.
module rsv_write_merge
  import rsv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // broadcast unit
  input  logic              broadcast_valid,
  output logic              broadcast_ready,
  input  logic              broadcast_sop,
  input  logic              broadcast_eop,
  input  logic [255:0]      broadcast_data,
  input  logic [30:0]       broadcast_dst_high,
  input  logic [2:0]        broadcast_row,
  input  logic              broadcast_last,

  // column pixel trunks: control of each column's next beat, data of its beat register
  input  logic [2:0]        column_next_valid,
  output logic [2:0]        column_ready,
  input  logic [2:0]        column_next_sop,
  input  logic [2:0]        column_next_eop,
  input  logic [2:0]        column_next_side,
  input  logic [2:0]        column_next_slot,
  input  logic [2:0][255:0] column_data,

  // tile table
  input  logic              pick_valid,
  input  logic [2:0]        pick_slice,
  input  logic              pick_slot,
  input  logic              pick_set,
  input  logic [25:0]       pick_idx,
  input  logic [30:0]       dst_high,

  // write stream port
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic              wr_sop,
  output logic              wr_eop,
  output logic [39:0]       wr_addr,
  output logic [255:0]      wr_data,

  // finished tiles
  output logic              tile_done,
  output logic              free_valid,
  output logic [2:0]        free_slice,
  output logic              free_slot,
  output logic              free_set
);

  localparam int SOURCES = 4;          // broadcast, columns 0..2
  localparam int TABLE = 2 * SLICES;

  // TILE TABLE
  logic [TABLE-1:0][30:0] table_dst;
  logic [TABLE-1:0]       table_set;
  logic [TABLE-1:0][2:0]  table_row;

  // SOURCES
  logic [SOURCES-1:0]        source_valid;
  logic [SOURCES-1:0]        source_sop;
  logic [SOURCES-1:0]        source_eop;
  logic [SOURCES-1:0][255:0] source_data;
  logic [SOURCES-1:0][30:0]  source_dst;
  logic [SOURCES-1:0][2:0]   source_row;
  logic [SOURCES-1:0]        source_set;
  logic [SOURCES-1:0]        source_last;
  logic [SOURCES-1:0][3:0]   source_tile;   // slice, slot
  logic [SOURCES-1:0]        source_slice_tile;

  assign source_valid[0] = broadcast_valid;
  assign source_sop[0] = broadcast_sop;
  assign source_eop[0] = broadcast_eop;
  assign source_data[0] = broadcast_data;
  assign source_dst[0] = broadcast_dst_high;
  assign source_row[0] = broadcast_row;
  assign source_set[0] = 1'b0;
  assign source_last[0] = broadcast_last;
  assign source_tile[0] = 4'd0;
  assign source_slice_tile[0] = 1'b0;

  // COLUMN CONTROL COPIES
  // Each column's beat register lies far from here. Its control is copied by the column stage's own load
  // rule, from the next beat that the stage offers, so that arbitration starts from local registers.
  logic [2:0] column_valid;
  logic [2:0] column_sop;
  logic [2:0] column_eop;
  logic [2:0] column_side;
  logic [2:0] column_slot;

  for (genvar c = 0; c < 3; c++) begin : g_column_copy
    logic trunk_free;

    assign trunk_free = ~column_valid[c] | column_ready[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
        column_sop[c] <= 1'b0;
        column_eop[c] <= 1'b0;
        column_side[c] <= 1'b0;
        column_slot[c] <= 1'b0;
      end else if (trunk_free) begin
        column_valid[c] <= column_next_valid[c];
        column_sop[c] <= column_next_sop[c];
        column_eop[c] <= column_next_eop[c];
        column_side[c] <= column_next_side[c];
        column_slot[c] <= column_next_slot[c];
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_column_source
    logic [3:0] entry;

    assign entry = {3'(2 * c) + {2'd0, column_side[c]}, column_slot[c]};
    assign source_valid[c+1] = column_valid[c];
    assign source_sop[c+1] = column_sop[c];
    assign source_eop[c+1] = column_eop[c];
    assign source_data[c+1] = column_data[c];
    assign source_dst[c+1] = table_dst[entry];
    assign source_row[c+1] = table_row[entry];
    assign source_set[c+1] = table_set[entry];
    assign source_last[c+1] = column_eop[c] & (table_row[entry] == 3'd7);
    assign source_tile[c+1] = entry;
    assign source_slice_tile[c+1] = 1'b1;
  end

  // FRAME ARBITRATION
  // The owner is chosen a cycle ahead, so a source's ready depends on merge registers only.
  logic       owner_valid;
  logic [1:0] owner;
  logic       started;
  logic       advance;
  logic       accept;
  logic       choose;
  logic       choose_valid;
  logic [1:0] choose_owner;
  logic       merge_valid;
  logic       skid_ready;
  logic [3:0] owner_hot;
  logic       owner_has_valid;
  logic       owner_has_eop;

  // A one-hot copy of the owner selects the owner's valid and end of frame in one gate level.
  assign owner_has_valid = |(owner_hot & source_valid);
  assign owner_has_eop = |(owner_hot & source_eop);

  assign advance = ~merge_valid | skid_ready;
  assign accept = advance & owner_valid & owner_has_valid;
  assign choose = ~owner_valid | (~started & ~owner_has_valid) | (accept & owner_has_eop);
  assign broadcast_ready = advance & owner_valid & (owner == 2'd0);

  for (genvar c = 0; c < 3; c++) begin : g_column_ready
    assign column_ready[c] = advance & owner_valid & (owner == 2'(c + 1));
  end

  always_comb begin
    choose_valid = 1'b0;
    choose_owner = owner;
    for (int step = SOURCES; step >= 1; step--) begin
      if (source_valid[2'(owner + 2'(step))]) begin
        choose_valid = 1'b1;
        choose_owner = 2'(owner + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner <= '0;
      owner_hot <= 4'd1;
      started <= 1'b0;
    end else if (choose) begin
      owner_valid <= choose_valid;
      owner <= choose_owner;
      owner_hot <= 4'd1 << choose_owner;
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

  // TILE TABLE UPDATE
  // The gate is instantiated, since synthesis keeps the enable multiplexer behind the core reset.
  logic table_clk;

  rsv_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (!rst_n || pick_valid),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      table_dst <= '0;
      table_set <= '0;
    end else begin
      for (int t = 0; t < TABLE; t++) begin
        if (pick_valid && {pick_slice, pick_slot} == 4'(t)) begin
          table_dst[t] <= dst_high + {5'd0, pick_idx};
          table_set[t] <= pick_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_row <= '0;
    end else begin
      for (int t = 0; t < TABLE; t++) begin
        if (pick_valid && {pick_slice, pick_slot} == 4'(t)) begin
          table_row[t] <= 3'd0;
        end else if (accept && owner != 2'd0 && source_eop[owner] && source_tile[owner] == 4'(t)) begin
          table_row[t] <= table_row[t] + 3'd1;
        end
      end
    end
  end

  // MERGE REGISTER
  logic         merge_sop;
  logic         merge_eop;
  logic [30:0]  merge_dst;
  logic [2:0]   merge_row;
  logic [255:0] merge_data;
  logic         merge_last;
  logic         merge_slice_tile;
  logic [3:0]   merge_tile;
  logic         merge_set;
  logic         merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (advance) begin
      merge_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      merge_sop <= source_sop[owner];
      merge_eop <= source_eop[owner];
      merge_dst <= source_dst[owner];
      merge_row <= source_row[owner];
      merge_last <= source_last[owner];
      merge_slice_tile <= source_slice_tile[owner];
      merge_tile <= source_tile[owner];
      merge_set <= source_set[owner];
    end
  end

  rsv_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= source_data[owner];
  end

  // OUTPUT FIFO
  localparam int BEAT_WIDTH = 7 + 2 + 40 + 256;

  logic [BEAT_WIDTH-1:0] skid_in;
  logic [BEAT_WIDTH-1:0] skid_out;
  logic                  port_last;
  logic                  port_slice_tile;
  logic [3:0]            port_tile;
  logic                  port_set;

  assign skid_in = {merge_last, merge_slice_tile, merge_tile, merge_set, merge_sop, merge_eop,
                    merge_dst, merge_row, merge_eop, 5'd0, merge_data};

  rsv_port_fifo #(.WIDTH(BEAT_WIDTH), .LANE_WIDTH(64), .RESET_BITS(9)) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (merge_valid),
    .in_ready  (skid_ready),
    .in_data   (skid_in),
    .out_valid (wr_valid),
    .out_ready (wr_ready),
    .out_data  (skid_out)
  );

  assign {port_last, port_slice_tile, port_tile, port_set, wr_sop, wr_eop, wr_addr, wr_data} = skid_out;

  // FINISHED TILES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      free_valid <= 1'b0;
      free_slice <= '0;
      free_slot <= 1'b0;
      free_set <= 1'b0;
    end else begin
      tile_done <= wr_valid & wr_ready & port_last;
      free_valid <= wr_valid & wr_ready & port_last & port_slice_tile;
      free_slice <= port_tile[3:1];
      free_slot <= port_tile[0];
      free_set <= port_set;
    end
  end

endmodule
