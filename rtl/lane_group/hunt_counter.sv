// =============================================================================
// hunt_counter.sv
// Free-running frame and offset group counter
// =============================================================================
module hunt_counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] frame_position,
  output logic [1:0] frame_group
);

  logic [9:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 10'd1;
    end
  end

  assign frame_position = count[7:0];
  assign frame_group    = count[9:8];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_group_frame: assert property (@(posedge clk) disable iff (!rst_n)
    !($changed(frame_group)) || (frame_position == 8'd0));
  c_group_frame: cover property (@(posedge clk) disable iff (!rst_n)
    $changed(frame_group));

endmodule
