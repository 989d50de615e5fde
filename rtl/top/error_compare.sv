// =============================================================================
// error_compare.sv
// Error masks and partial popcounts, edge 4
// =============================================================================

module error_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         compare_valid,
  input  logic [511:0] compare_word,
  input  logic [27:0]  compare_index,
  input  logic [511:0] pattern_data,

  output logic         error_valid,
  output logic [511:0] error_mask,
  output logic [255:0] error_partial,
  output logic [15:0]  lane_error,
  output logic [11:0]  errored_quad,
  output logic [27:0]  error_index
);

  logic         mask_clk;
  logic [511:0] mask_next;
  logic [255:0] partial_next;
  logic [15:0]  lane_error_next;
  logic [11:0]  errored_quad_next;

  // ---------------------------------------------------------------------------
  // XOR and four 8-bit popcounts per lane
  // ---------------------------------------------------------------------------
  assign mask_next = compare_word ^ pattern_data;

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      partial_next[4*q +: 4] = '0;
      for (int b = 0; b < 8; b++)
        partial_next[4*q +: 4] = partial_next[4*q +: 4] + {3'b0, mask_next[8*q + b]};
    end
    for (int l = 0; l < 16; l++)
      lane_error_next[l] = |mask_next[32*l +: 32];
  end

  // Errored lanes in each group of four, so that the dropped count at edge 5
  // starts from a short sum
  always_comb begin
    for (int q = 0; q < 4; q++)
      errored_quad_next[3*q +: 3] = {2'b0, lane_error_next[4*q]}
                                  + {2'b0, lane_error_next[4*q + 1]}
                                  + {2'b0, lane_error_next[4*q + 2]}
                                  + {2'b0, lane_error_next[4*q + 3]};
  end

  // ---------------------------------------------------------------------------
  // Edge 4 registers
  // ---------------------------------------------------------------------------
  // The errored flags are cleared with the valid, so the capture selection
  // and the drop count need no valid gate
  always_ff @(posedge clk) begin
    if (!rst_n || !compare_valid) begin
      error_valid  <= 1'b0;
      lane_error   <= '0;
      errored_quad <= '0;
    end else begin
      error_valid  <= 1'b1;
      lane_error   <= lane_error_next;
      errored_quad <= errored_quad_next;
    end
  end

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    error_mask    <= mask_next;
    error_partial <= partial_next;
    error_index   <= compare_index;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_flags_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !error_valid |-> lane_error == '0 && errored_quad == '0);
  c_flags_valid: cover property (@(posedge clk) disable iff (!rst_n)
    !error_valid && $past(lane_error != '0));

endmodule
