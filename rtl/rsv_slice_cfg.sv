// The slice's two filter sets, written from the configuration port.
module rsv_slice_cfg
  import rsv_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              write_valid,
  input  logic [6:0]                        write_addr,
  input  logic [31:0]                       write_data,
  output logic [1:0][TAP_WORDS-1:0][31:0]   weight_words,
  output logic [1:0][11:0]                  thresholds
);

  logic       write_set;
  logic [5:0] write_word;

  // Bits 5:4 are zero for a real word, so a word with either set is ignored like words 10 to 15.
  assign write_set = write_addr[6];
  assign write_word = write_addr[5:0];

  // One gate for both sets keeps the word gates behind it off the free-running tree.
  logic write_clock;

  rsv_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (!rst_n || write_valid),
    .test_mode (test_mode),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      weight_words <= '0;
      thresholds <= '0;
    end else if (write_valid) begin
      for (int word = 0; word < TAP_WORDS; word++) begin
        if (write_word == 6'(word)) begin
          weight_words[write_set][word] <= write_data;
        end
      end
      if (write_word == 6'(THRESHOLD_WORD)) begin
        thresholds[write_set] <= write_data[11:0];
      end
    end
  end

endmodule
