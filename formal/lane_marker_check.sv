// =============================================================================
// lane_marker_check.sv
// Lock guarantees of one lane at its FIFO write
// =============================================================================

module lane_marker_check (
  input        clk,
  input        rst_n,
  input [31:0] lane_bits,
  input        drop,
  input        write
);

  wire [4:0]  fault;
  wire [1:0]  witness;
  wire [15:0] lane_ok;

  lane_marker u_harness (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_bits (lane_bits),
    .drop      (drop),
    .write     (write),
    .fault     (fault),
    .witness   (witness),
    .lane_ok   (lane_ok)
  );

  initial assume (!rst_n);

  reg reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_done <= 1'b1;
  end

  always @* begin
    if (reset_done && rst_n) begin
`ifdef FIRST_FLAG
      c_first_flag: cover (witness[0]);
`else
      c_anchored:   cover (witness[1]);
`endif
    end
    if (reset_done) begin
      a_lane:   assert (&lane_ok);
      a_flag:   assert (!fault[0]);
      a_period: assert (!fault[1]);
      a_late:   assert (!fault[2]);
      a_relock: assert (!fault[3]);
      a_reset:  assert (!fault[4]);
    end
  end

endmodule
