// Reset synchroniser: an asynchronous active-low reset to a synchronous one.
module rsv_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic rst_level_n;

  rsv_sync #(.WIDTH(1), .STAGES(STAGES)) u_sync (
    .clk      (clk),
    .async_in (rst_async_n),
    .sync_out (rst_level_n)
  );

  // Scan shift must not be disturbed by a reset pin, so test mode holds the output inactive.
  assign rst_sync_n = rst_level_n | test_mode;

endmodule
