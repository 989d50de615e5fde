// =============================================================================
// correlator.sv
// Marker correlator: lane numbers, delays, read start
// =============================================================================

module correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arm,
  input  logic [127:0] lane_low,
  input  logic [15:0]  lane_marker,
  input  logic [15:0]  lane_valid,
  input  logic [19:0]  write_address,
  output logic         measure_retry,
  output logic         measure_map_error,
  output logic         read_start,
  output logic         select_write,
  output logic [3:0]   select_logical,
  output logic [3:0]   select_physical,
  output logic [79:0]  marker_address,
  output logic [63:0]  lane_number,
  output logic [79:0]  lane_delay
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_QUIET,
    PHASE_WINDOW,
    PHASE_CHECK,
    PHASE_DECIDE,
    PHASE_WAIT,
    PHASE_DONE
  } phase_t;

  // Largest relative delay that the 32-entry buffer can hold
  localparam logic [8:0] LAST_DELAY = 9'd30;

  phase_t      phase;
  logic [4:0]  quiet_count;
  logic [8:0]  frame_count;
  logic [3:0]  step;
  logic [4:0]  max_delay;
  logic [8:0]  start_count;
  logic [15:0] recorded;
  logic [15:0] number_valid;
  logic [15:0] presence;
  logic        complete;

  logic [15:0] marker_seen;
  logic        opening;
  logic        recording;
  logic [15:0] record;
  logic [4:0]  record_delay;

  // ---------------------------------------------------------------------------
  // Marker window
  // ---------------------------------------------------------------------------

  // The window opens only after 31 cycles without a marker, so it never opens
  // inside one frame's spread of markers. A lane whose marker falls outside it
  // is not recorded, and the frame is measured again.
  assign marker_seen  = lane_valid & lane_marker;
  assign opening      = (phase == PHASE_QUIET) && (quiet_count == 5'd31) && (|marker_seen);
  assign recording    = opening || (phase == PHASE_WINDOW);
  assign record       = recording ? (marker_seen & ~recorded) : 16'd0;
  assign record_delay = opening ? 5'd0 : frame_count[4:0];

  // Per-lane records
  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (!rst_n) begin
        lane_number[4*p +: 4]    <= '0;
        lane_delay[5*p +: 5]     <= '0;
        marker_address[5*p +: 5] <= '0;
        number_valid[p]          <= 1'b0;
      end else if (record[p]) begin
        lane_number[4*p +: 4]    <= lane_low[8*p+4 +: 4];
        lane_delay[5*p +: 5]     <= record_delay;
        marker_address[5*p +: 5] <= write_address[5*(p/4) +: 5];
        number_valid[p]          <= lane_low[8*p +: 4] == ~lane_low[8*p+4 +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase == PHASE_IDLE || phase == PHASE_DECIDE) begin
      recorded <= '0;
    end else begin
      recorded <= recorded | record;
    end
  end

  // Records arrive in time order, so the last one holds the largest delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_delay <= '0;
    end else if (|record) begin
      max_delay <= record_delay;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !arm) begin
      phase       <= PHASE_IDLE;
      quiet_count <= '0;
      frame_count <= '0;
      step        <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          phase       <= PHASE_QUIET;
          quiet_count <= '0;
        end

        PHASE_QUIET: begin
          if (opening) begin
            phase       <= PHASE_WINDOW;
            frame_count <= 9'd1;
          end else if (|marker_seen) begin
            quiet_count <= '0;
          end else if (quiet_count != 5'd31) begin
            quiet_count <= quiet_count + 5'd1;
          end
        end

        PHASE_WINDOW: begin
          frame_count <= frame_count + 9'd1;
          step        <= '0;
          if (frame_count == LAST_DELAY) begin
            phase <= PHASE_CHECK;
          end
        end

        PHASE_CHECK: begin
          frame_count <= frame_count + 9'd1;
          step        <= step + 4'd1;
          if (step == 4'd15) begin
            phase <= PHASE_DECIDE;
          end
        end

        PHASE_DECIDE: begin
          frame_count <= frame_count + 9'd1;
          quiet_count <= '0;
          if (!complete) begin
            phase <= PHASE_QUIET;
          end else if (&presence) begin
            phase <= PHASE_WAIT;
          end else begin
            phase <= PHASE_DONE;
          end
        end

        PHASE_WAIT: begin
          frame_count <= frame_count + 9'd1;
          if (frame_count == start_count) begin
            phase <= PHASE_DONE;
          end
        end

        default: begin
          phase <= PHASE_DONE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Permutation check, one lane per cycle
  // ---------------------------------------------------------------------------

  logic [3:0] step_number;

  assign step_number = lane_number[4*step +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n || phase == PHASE_QUIET) begin
      complete <= 1'b1;
      presence <= '0;
    end else if (phase == PHASE_CHECK) begin
      complete <= complete & recorded[step] & number_valid[step];
      presence <= presence | (16'd1 << step_number);
    end
  end

  // Crossbar select load, logical lane from the marker takes this physical lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_write    <= 1'b0;
      select_logical  <= '0;
      select_physical <= '0;
    end else begin
      select_write    <= (phase == PHASE_CHECK);
      select_logical  <= step_number;
      select_physical <= step;
    end
  end

  // ---------------------------------------------------------------------------
  // Result and read start
  // ---------------------------------------------------------------------------

  // The latest lane's next marker is written in cycle 256 + max_delay after
  // the window opened, and every lane reads its marker entry one cycle later.
  // The start pulse is registered, so it is raised from cycle 255 + max_delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (phase == PHASE_DECIDE) begin
      start_count <= 9'd255 + {4'd0, max_delay};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !arm) begin
      measure_retry     <= 1'b0;
      measure_map_error <= 1'b0;
      read_start        <= 1'b0;
    end else begin
      measure_retry     <= (phase == PHASE_DECIDE) && !complete;
      measure_map_error <= (phase == PHASE_DECIDE) && complete && !(&presence);
      read_start        <= (phase == PHASE_WAIT) && (frame_count == start_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_lead_window: assert property (@(posedge clk) disable iff (!rst_n)
    read_start |-> {4'd0, max_delay} <= LAST_DELAY);
  c_lead_window: cover property (@(posedge clk) disable iff (!rst_n)
    read_start);

endmodule
