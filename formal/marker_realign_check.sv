// =============================================================================
// marker_realign_check.sv
// Port assumptions, invariants and covers of the realignment proof
// =============================================================================

module marker_realign_check #(
  parameter LANE = 0
) (
  input         clk,
  input         rst_n,
  input         hold,
  input         relock_cmd,
  input [511:0] lane_word,
  input [15:0]  lane_marker,
  input [15:0]  lane_valid,
  input [15:0]  lane_locked,
  input [3:0]   fifo_error
);

  wire [15:0]  period_fault;
  wire [15:0]  late_lock;
  wire [15:0]  stream_gap;
  wire [15:0]  realign;
  wire [3:0]   witness;
  wire [31:0]  control_ok;
  wire [47:0]  shared_ok;
  wire [255:0] lane_ok;
  wire [31:0]  logical_ok;
  wire [255:0] select_map;
  wire [31:0]  logical_mapped;
  wire [3:0]   group_split;

  marker_realign u_harness (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .relock_cmd   (relock_cmd),
    .lane_word    (lane_word),
    .lane_marker  (lane_marker),
    .lane_valid   (lane_valid),
    .lane_locked  (lane_locked),
    .fifo_error   (fifo_error),
    .period_fault (period_fault),
    .late_lock    (late_lock),
    .stream_gap   (stream_gap),
    .realign      (realign),
    .witness      (witness),
    .control_ok   (control_ok),
    .shared_ok    (shared_ok),
    .lane_ok      (lane_ok),
    .logical_ok   (logical_ok),
    .select_map   (select_map)
  );

  // Logical lanes that read the physical lane under proof
  genvar l;
  generate
    for (l = 0; l < 16; l = l + 1) begin : logical
      assign logical_mapped[2*l +: 2] = {2{select_map[16*l + LANE]}};
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  // From reset, or with ANY_START from any state that meets the invariants
  // that the lane tasks prove for the lane under proof
`ifdef ANY_START
  reg reset_done = 1'b1;

  initial assume (&control_ok && &shared_ok && &lane_ok[16*LANE +: 16] && &(logical_ok | ~logical_mapped));
`else
  reg reset_done = 1'b0;

  initial assume (!rst_n);
`endif

  always @(posedge clk) begin
    if (!rst_n)
      reset_done <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Partition port rules
  // ---------------------------------------------------------------------------
  // Each rule is a fault output of the lane's port monitor, which anchors on
  // a marker once a FIFO restart has come with the lane locked, and counts
  // the words after it while the lane stays locked and a word arrives in
  // every cycle without fifo_error. The rules, from the Interface
  // Specification:
  //   together   the four lane_valid bits of a group move together and a
  //              marker comes only with a word (section 2.2)
  //   period     anchored markers are 256 words apart, as the locked check
  //              examines word 0 of every frame (sections 1.1 and 4)
  //   late lock  the word after seven missing markers in a row comes only
  //              once lane_locked is low, as the lane drops lock at its
  //              eighth miss and lane_locked follows in 2 or 3 core cycles,
  //              ahead of the FIFO's 4 to 5 words (sections 4 and 8)
  //   gap        lane_valid falls only with fifo_error, after a fifo_restart
  //              or in reset, as the FIFO reads in every cycle once started
  //              (section 8)
  assign group_split[0] = lane_valid[3:0]   != 4'h0 && lane_valid[3:0]   != 4'hf;
  assign group_split[1] = lane_valid[7:4]   != 4'h0 && lane_valid[7:4]   != 4'hf;
  assign group_split[2] = lane_valid[11:8]  != 4'h0 && lane_valid[11:8]  != 4'hf;
  assign group_split[3] = lane_valid[15:12] != 4'h0 && lane_valid[15:12] != 4'hf;

  always @* begin
    env_together:     assume (group_split == 4'd0);
    env_marker_valid: assume ((lane_marker & ~lane_valid) == 16'd0);
    env_period:       assume (period_fault == 16'd0);
    env_late_lock:    assume (late_lock == 16'd0);
    env_gap:          assume (stream_gap == 16'd0);
  end

  // ---------------------------------------------------------------------------
  // Covers, awake outside reset
  // ---------------------------------------------------------------------------
  always @* begin
    if (reset_done && rst_n) begin
`ifdef ANY_START
      c_seventh_miss:  cover (witness[2]);
      c_lock_at_seven: cover (witness[3]);
`elsif COMPARE_COVER
      c_comparing:     cover (witness[1]);
`else
      c_window:        cover (witness[0]);
`endif
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The cover condition, awake outside reset like the RTL's cover, for the
  // logical lanes that read the lane under proof
  wire [15:0] realign_mapped;

  generate
    for (l = 0; l < 16; l = l + 1) begin : mapped
      assign realign_mapped[l] = realign[l] && logical_mapped[2*l];
    end
  endgenerate

  always @* begin
`ifdef ANY_START
    if (reset_done && rst_n) begin
      a_marker_realign: assert (realign_mapped == 16'd0);
    end
`else
    if (reset_done) begin
      a_control: assert (&control_ok);
      a_shared:  assert (&shared_ok);
      a_lane:    assert (&lane_ok[16*LANE +: 16]);
      a_logical: assert (&(logical_ok | ~logical_mapped));
    end
`endif
  end

endmodule
