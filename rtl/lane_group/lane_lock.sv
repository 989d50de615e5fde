// =============================================================================
// lane_lock.sv
// Hunt and lock state machine of one lane
// =============================================================================
module lane_lock #(
  parameter int MARKER_OFFSETS = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       drop,
  input  logic [7:0] frame_position,
  input  logic       found,
  input  logic       found_multiple,
  input  logic [4:0] found_offset,
  input  logic [3:0] found_number,
  input  logic       check_phase,
  input  logic       check_accept,
  output logic       hunting,
  output logic       locked,
  output logic       duplicate,
  output logic [4:0] lock_offset,
  output logic [3:0] lock_number,
  output logic [7:0] marker_phase,
  output logic       marker_flag
);

  localparam int                   HUNT_CYCLES = 256 * (32 / MARKER_OFFSETS);
  localparam int                   HUNT_BITS   = $clog2(HUNT_CYCLES);
  localparam logic [HUNT_BITS-1:0] HUNT_LAST   = HUNT_BITS'(HUNT_CYCLES - 1);
  localparam logic [2:0]           MISS_LAST   = 3'd7;

  // The check samples the frame position two cycles earlier in the pipeline
  // than the search summary of the same window, so the recorded phase is
  // moved back by two.
  localparam logic [7:0]           PHASE_LEAD  = 8'd2;

  logic [2:0]           fill;
  logic                 search_valid;
  logic [HUNT_BITS-1:0] hunt_count;
  logic                 hunt_end;
  logic [1:0]           match_count;
  logic [1:0]           match_total;
  logic                 record_match;
  logic [2:0]           miss_count;
  logic                 miss_drop;

  // The search pipeline holds stale results for three cycles after its
  // clock restarts, so a hunt counts only once the fill register is full.
  assign search_valid = fill[2];
  assign hunt_end     = search_valid && hunt_count == HUNT_LAST;
  assign record_match  = hunting && search_valid && found && !found_multiple && match_count == 2'd0;
  assign miss_drop    = locked && check_phase && !check_accept && miss_count == MISS_LAST;
  assign marker_flag  = locked && check_phase && check_accept;

  // Matches in this hunt, saturating at two
  always_comb begin
    match_total = match_count;
    if (search_valid && found) begin
      if (found_multiple || match_count != 2'd0) begin
        match_total = 2'd2;
      end else begin
        match_total = 2'd1;
      end
    end
  end

  // Hunt and lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting     <= 1'b1;
      locked      <= 1'b0;
      duplicate   <= 1'b0;
      fill        <= '0;
      hunt_count  <= '0;
      match_count <= '0;
      miss_count  <= '0;
    end else if (drop || miss_drop) begin
      hunting     <= 1'b1;
      locked      <= 1'b0;
      fill        <= '0;
      hunt_count  <= '0;
      match_count <= '0;
      miss_count  <= '0;
    end else if (hunting) begin
      fill <= {fill[1:0], 1'b1};
      if (hunt_end) begin
        hunt_count  <= '0;
        match_count <= '0;
        if (match_total == 2'd1) begin
          hunting   <= 1'b0;
          locked    <= 1'b1;
          duplicate <= 1'b0;
          fill      <= '0;
        end else if (match_total == 2'd2) begin
          duplicate <= 1'b1;
        end
      end else if (search_valid) begin
        hunt_count  <= hunt_count + 1'b1;
        match_count <= match_total;
      end
    end else if (check_phase) begin
      if (check_accept) begin
        miss_count <= '0;
      end else begin
        miss_count <= miss_count + 3'd1;
      end
    end
  end

  // First match of the hunt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_offset  <= '0;
      lock_number  <= '0;
      marker_phase <= '0;
    end else if (record_match) begin
      lock_offset  <= found_offset;
      lock_number  <= found_number;
      marker_phase <= frame_position - PHASE_LEAD;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_offset_stable: assert property (@(posedge clk) disable iff (!rst_n)
    !(locked && $past(locked)) || ($stable(lock_offset)));
  c_offset_stable: cover property (@(posedge clk) disable iff (!rst_n)
    locked && $past(locked));

endmodule
