// Gray-coded asynchronous FIFO of four words between two clock domains.
module rsv_cdc_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_binary_next;
  logic [2:0] read_gray_synced;

  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_binary_next;
  logic [2:0] write_gray_synced;

  // WRITE SIDE
  assign write_binary_next = write_binary + 3'd1;
  assign write_full = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_push && !write_full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push && !write_full) begin
      mem[write_binary[1:0]] <= write_data;
    end
  end

  rsv_sync #(.WIDTH(3), .STAGES(2)) u_sync_read_gray (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // READ SIDE
  assign read_binary_next = read_binary + 3'd1;
  assign read_empty = (read_gray == write_gray_synced);
  assign read_data = mem[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (read_pop && !read_empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  rsv_sync #(.WIDTH(3), .STAGES(2)) u_sync_write_gray (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

endmodule
