// =============================================================================
// bit_aligner.sv
// 32-bit select from the two-word window
// =============================================================================
module bit_aligner (
  input  logic        clk,
  input  logic [63:0] window,
  input  logic [4:0]  offset,
  output logic [31:0] aligned_word,
  output logic [31:0] aligned_word_delayed
);

  // Barrel select alone in its stage
  always_ff @(posedge clk) begin
    aligned_word         <= window[{1'b0, offset} +: 32];
    aligned_word_delayed <= aligned_word;
  end

endmodule
