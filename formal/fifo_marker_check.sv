// =============================================================================
// fifo_marker_check.sv
// Word stream and valid rules at the partition's core side
// =============================================================================

module fifo_marker_check (
  input         clk,
  input         rst_n,
  input         restart,
  input [131:0] write_data
);

  wire [3:0] lane_valid;
  wire [3:0] lane_marker;
  wire       fifo_error;
  wire [3:0] stream_gap;

  fifo_marker u_harness (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .write_data  (write_data),
    .lane_valid  (lane_valid),
    .lane_marker (lane_marker),
    .fifo_error  (fifo_error),
    .stream_gap  (stream_gap)
  );

  initial assume (!rst_n);

  reg reset_done = 1'b0;
  reg valid_last = 1'b0;

  always @(posedge clk) begin
    valid_last <= lane_valid[0];
    if (!rst_n)
      reset_done <= 1'b1;
  end

  always @* begin
    if (reset_done && rst_n) begin
      c_reading: cover (lane_valid != 4'h0);
      c_gap:     cover (lane_valid == 4'h0 && valid_last);
    end
    if (reset_done) begin
      a_stream_gap: assert (stream_gap == 4'h0);
      a_together:   assert (lane_valid == 4'h0 || lane_valid == 4'hf);
      a_marker:     assert ((lane_marker & ~lane_valid) == 4'h0);
    end
  end

endmodule
