// =============================================================================
// lane_window.sv
// Lane input register and two-word window
// =============================================================================
module lane_window (
  input  logic        clk,
  input  logic [31:0] lane_bits,
  output logic [63:0] window
);

  logic [31:0] word_new;
  logic [31:0] word_old;

  always_ff @(posedge clk) begin
    word_new <= lane_bits;
    word_old <= word_new;
  end

  assign window = {word_new, word_old};

endmodule
