// Multi-stage synchroniser for a level into the clock domain of clk.
module rsv_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  always_ff @(posedge clk) begin
    sync_stage[0] <= async_in;
    for (int stage = 1; stage < STAGES; stage++) begin
      sync_stage[stage] <= sync_stage[stage-1];
    end
  end

  assign sync_out = sync_stage[STAGES-1];

endmodule
