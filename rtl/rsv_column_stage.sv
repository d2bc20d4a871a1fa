// Column stage: the registers between the spine and the two slices of one column.
module rsv_column_stage #(
  parameter int COLUMN = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // tile trunk
  input  logic              trunk_valid,
  input  logic [2:0]        trunk_slice,
  input  logic              trunk_sop,
  input  logic              trunk_eop,
  input  logic [511:0]      trunk_data,

  // slice tile streams
  output logic [1:0]        tile_valid,
  input  logic [1:0]        tile_ready,
  output logic [1:0]        tile_sop,
  output logic [1:0]        tile_eop,
  output logic [1:0][255:0] tile_data,

  // slice pixel streams
  input  logic [1:0]        pix_valid,
  output logic [1:0]        pix_ready,
  input  logic [1:0]        pix_sop,
  input  logic [1:0]        pix_eop,
  input  logic [1:0]        pix_slot,
  input  logic [1:0][255:0] pix_data,

  // column pixel trunk: the beat register's data, and the control of the beat that it loads next
  output logic              next_valid,
  output logic              next_sop,
  output logic              next_eop,
  output logic              next_side,
  output logic              next_slot,
  input  logic              column_ready,
  output logic [255:0]      column_data,

  // load reports
  input  logic [1:0][6:0]   slice_occ_retire,
  output logic [1:0][6:0]   occ_retire,

  // configuration and reset
  input  logic              spine_cfg_valid,
  input  logic [6:0]        spine_cfg_addr,
  input  logic [31:0]       spine_cfg_data,
  output logic              cfg_valid,
  output logic [6:0]        cfg_addr,
  output logic [31:0]       cfg_data,
  output logic              slice_rst_n
);

  // TILE TRUNK REGISTER
  logic         trunk_take;
  logic         beat_valid;
  logic         beat_side;
  logic         beat_sop;
  logic         beat_eop;
  logic [511:0] beat_data;
  logic         beat_clk;

  assign trunk_take = trunk_valid & (trunk_slice[2:1] == 2'(COLUMN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_side <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
    end else begin
      beat_valid <= trunk_take;
      if (trunk_take) begin
        beat_side <= trunk_slice[0];
        beat_sop <= trunk_sop;
        beat_eop <= trunk_eop;
      end
    end
  end

  rsv_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (trunk_take),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= trunk_data;
  end

  // TILE SPLITTERS
  // A slice gets at most one trunk beat every two cycles, so its upper half is sent before the next.
  for (genvar s = 0; s < 2; s++) begin : g_splitter
    logic         first;
    logic         second;
    logic         upper_eop;
    logic [255:0] upper_data;
    logic [255:0] slice_data;
    logic         upper_clk;
    logic         data_clk;

    assign first = beat_valid & (beat_side == 1'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
        upper_eop <= 1'b0;
        tile_valid[s] <= 1'b0;
        tile_sop[s] <= 1'b0;
        tile_eop[s] <= 1'b0;
      end else begin
        second <= first;
        if (first) begin
          upper_eop <= beat_eop;
        end
        tile_valid[s] <= first | second;
        tile_sop[s] <= first & beat_sop;
        tile_eop[s] <= second & upper_eop;
      end
    end

    rsv_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (first),
      .test_mode (test_mode),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_data <= beat_data[511:256];
    end

    rsv_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (first | second),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      slice_data <= second ? upper_data : beat_data[255:0];
    end

    assign tile_data[s] = slice_data;
  end

  // PIXEL SKID BUFFERS
  logic [1:0]        skid_valid;
  logic [1:0]        skid_ready;
  logic [1:0][258:0] skid_data;

  for (genvar s = 0; s < 2; s++) begin : g_pixel_skid
    rsv_skid #(.WIDTH(259)) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .in_valid  (pix_valid[s]),
      .in_ready  (pix_ready[s]),
      .in_data   ({pix_sop[s], pix_eop[s], pix_slot[s], pix_data[s]}),
      .out_valid (skid_valid[s]),
      .out_ready (skid_ready[s]),
      .out_data  (skid_data[s])
    );
  end

  // PIXEL TRUNK
  logic column_valid;
  logic column_sop;
  logic column_eop;
  logic column_side;
  logic column_slot;
  logic locked;
  logic lock_side;
  logic preferred;
  logic side;
  logic trunk_free;
  logic pixel_take;
  logic column_clk;

  assign trunk_free = ~column_valid | column_ready;
  assign side = locked ? lock_side : (skid_valid[preferred] ? preferred : ~preferred);
  assign pixel_take = trunk_free & skid_valid[side];
  assign skid_ready[0] = pixel_take & ~side;
  assign skid_ready[1] = pixel_take & side;

  // The write merge keeps its own copy of the trunk control and loads it from these by the same rule.
  assign next_valid = skid_valid[side];
  assign {next_sop, next_eop, next_slot} = skid_data[side][258:256];
  assign next_side = side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_side <= 1'b0;
      preferred <= 1'b0;
      column_valid <= 1'b0;
      column_sop <= 1'b0;
      column_eop <= 1'b0;
      column_side <= 1'b0;
      column_slot <= 1'b0;
    end else begin
      if (trunk_free) begin
        column_valid <= pixel_take;
      end
      if (pixel_take) begin
        {column_sop, column_eop, column_slot} <= skid_data[side][258:256];
        column_side <= side;
        locked <= ~skid_data[side][257];
        lock_side <= side;
        if (skid_data[side][257]) begin
          preferred <= ~side;
        end
      end
    end
  end

  rsv_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (pixel_take),
    .test_mode (test_mode),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_data <= skid_data[side][255:0];
  end

  // LOAD REPORTS, CONFIGURATION AND SLICE RESET
  logic cfg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_retire <= '0;
      cfg_valid <= 1'b0;
    end else begin
      occ_retire <= slice_occ_retire;
      cfg_valid <= spine_cfg_valid;
    end
  end

  // The spine's address and data change only with its valid, so the copy loads with the valid alone.
  // The gate is instantiated, since synthesis keeps the enable multiplexer behind the core reset.
  rsv_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (!rst_n || spine_cfg_valid),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_addr <= spine_cfg_addr;
      cfg_data <= spine_cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

endmodule
