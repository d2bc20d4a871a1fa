// Tile store bank: one 128 x 64 SRAM behind a request register.
module rsv_bank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        request_valid,
  input  logic        request_open,      // high with every request_valid
  input  logic        request_write,
  input  logic [6:0]  request_addr,
  input  logic [63:0] request_data,
  output logic [63:0] read_data      // word of a read made two cycles before
);

  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_addr;
  logic [63:0] ram_data;
  logic        data_clock;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= request_valid;
    end
  end

  // The address and write flag are read only with ram_enable. They load on request_open, which leaves out
  // the centre read's bank decode, so that the clock gate's enable is early.
  always_ff @(posedge clk) begin
    if (request_open) begin
      ram_write <= request_write;
      ram_addr <= request_addr;
    end
  end

  rsv_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (request_valid && request_write),
    .test_mode (test_mode),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    ram_data <= request_data;
  end

  // MACRO
  fakeram7_128x64 u_ram (
    .rd_out  (read_data),
    .addr_in (ram_addr),
    .we_in   (ram_write),
    .wd_in   (ram_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

endmodule
