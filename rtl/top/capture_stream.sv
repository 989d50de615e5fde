// =============================================================================
// capture_stream.sv
// Errored-word selection, capture FIFO and output stream
// =============================================================================

module capture_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         freeze,
  input  logic         flush,
  input  logic [15:0]  lane_error,
  input  logic [11:0]  errored_quad,
  input  logic [511:0] error_mask,
  input  logic [27:0]  error_index,
  output logic [4:0]   dropped_increment,

  output logic [63:0]  cap_data,
  output logic         cap_valid,
  input  logic         cap_ready
);

  localparam int DEPTH = 16;

  logic [63:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  occupancy;
  logic [15:0] upper_lanes;
  logic [15:0] upper_next;
  logic        granted_below;

  logic [15:0] candidates;
  logic [15:0] candidates_upper;
  logic [15:0] grant;
  logic [3:0]  grant_lane;
  logic [31:0] grant_mask;
  logic [63:0] beat;
  logic [4:0]  errored_words;
  logic        full;
  logic        space;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        head_from_beat;
  logic        head_clk;
  logic [3:0]  read_next;
  logic [DEPTH-1:0] entry_clk;

  // ---------------------------------------------------------------------------
  // Round-robin selection
  // ---------------------------------------------------------------------------
  // Lanes above the last one pushed come first, then the rest from lane 0.
  // The freeze is left out of the candidates and blocks only the push, so
  // the selection and the drop count start from registers. The lane flags
  // are low in every cycle without a compared word.
  assign candidates       = lane_error;
  assign candidates_upper = candidates & upper_lanes;

  always_comb begin
    grant      = '0;
    grant_lane = '0;
    if (candidates_upper != '0) begin
      for (int l = 15; l >= 0; l--)
        if (candidates_upper[l]) begin
          grant      = 16'b1 << l;
          grant_lane = l[3:0];
        end
    end else begin
      for (int l = 15; l >= 0; l--)
        if (candidates[l]) begin
          grant      = 16'b1 << l;
          grant_lane = l[3:0];
        end
    end
  end

  always_comb begin
    grant_mask = '0;
    for (int l = 0; l < 16; l++)
      grant_mask = grant_mask | ({32{grant[l]}} & error_mask[32*l +: 32]);
  end

  assign beat = {error_index, grant_lane, grant_mask};

  // ---------------------------------------------------------------------------
  // Push, pop and drops
  // ---------------------------------------------------------------------------
  // The FIFO counts the beat on cap_data as one of its entries, and a push
  // into a full FIFO is dropped even when a beat leaves in that cycle. The
  // counts take no increment while frozen, so the drop count ignores the
  // freeze.
  assign full  = occupancy == 5'(DEPTH);
  assign space = candidates != '0 && !full;
  assign push  = space && !freeze;
  assign pop   = cap_valid && cap_ready;

  always_comb begin
    errored_words = {2'b0, errored_quad[2:0]}
                  + {2'b0, errored_quad[5:3]}
                  + {2'b0, errored_quad[8:6]}
                  + {2'b0, errored_quad[11:9]};
    dropped_increment = errored_words - {4'b0, space};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      cap_valid     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_next;
      occupancy <= occupancy + {4'b0, push} - {4'b0, pop};
      cap_valid <= occupancy + {4'b0, push} - {4'b0, pop} != '0;
    end
  end

  // Lanes above the granted one, kept as a mask so that the selection
  // needs no compare
  always_comb begin
    granted_below = 1'b0;
    for (int l = 0; l < 16; l++) begin
      upper_next[l] = granted_below;
      granted_below = granted_below || grant[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      upper_lanes <= '1;
    else if (push)
      upper_lanes <= upper_next;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == e[3:0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= beat;
    end

    assign entry[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // cap_data mirrors the oldest entry, so the port is driven from a flop
  assign read_next      = read_pointer + 4'd1;
  assign head_from_beat = occupancy == 5'd0 || (pop && occupancy == 5'd1);
  assign head_load      = (push && head_from_beat) || (pop && occupancy >= 5'd2);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    cap_data <= head_from_beat ? beat : entry[read_next];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_full_no_push: assert property (@(posedge clk) disable iff (!rst_n)
    full |-> !push);
  c_full_no_push: cover property (@(posedge clk) disable iff (!rst_n)
    full && candidates != '0);

  a_empty_no_pop: assert property (@(posedge clk) disable iff (!rst_n)
    occupancy == 5'd0 |-> !pop);
  c_empty_no_pop: cover property (@(posedge clk) disable iff (!rst_n)
    occupancy == 5'd0 && cap_ready);

  a_valid_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
    cap_valid == (occupancy != 5'd0));
  c_valid_occupancy: cover property (@(posedge clk) disable iff (!rst_n)
    occupancy == 5'(DEPTH));

  a_data_held: assert property (@(posedge clk) disable iff (!rst_n)
    cap_valid && !cap_ready && !flush |=> cap_valid && $stable(cap_data));
  c_data_held: cover property (@(posedge clk) disable iff (!rst_n)
    cap_valid && !cap_ready && !flush);

  a_errored_words: assert property (@(posedge clk) disable iff (!rst_n)
    errored_words == 5'($countones(lane_error)));
  c_errored_words: cover property (@(posedge clk) disable iff (!rst_n)
    $countones(lane_error) > 1);

  a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    candidates != '0 |-> $onehot(grant) && (grant & candidates) == grant);
  c_grant_onehot: cover property (@(posedge clk) disable iff (!rst_n)
    $countones(candidates) > 1);

endmodule
