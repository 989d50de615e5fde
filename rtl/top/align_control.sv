// =============================================================================
// align_control.sv
// Alignment state machine, read sequence, marker check
// =============================================================================

module align_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        relock_cmd,
  input  logic [15:0] lane_valid,
  input  logic [15:0] lane_locked,
  input  logic [3:0]  fifo_error,
  input  logic        measure_retry,
  input  logic        measure_map_error,
  input  logic        read_start,
  input  logic [15:0] cmp_flag,
  output logic        measure_arm,
  output logic        read_enable,
  output logic        group_relock,
  output logic        fifo_restart,
  output logic [7:0]  pat_addr,
  output logic        pat_read,
  output logic        cmp_valid,
  output logic [27:0] cmp_index,
  output logic        comparing,
  output logic        realign_start,
  output logic        lane_map_error
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT_LOCK,
    STATE_RESTART,
    STATE_MEASURE,
    STATE_COMPARE
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        hold_q;
  logic        relock_q;
  logic        locked_all;
  logic        fifo_failed;
  logic [15:0] valid_q;

  logic [4:0]  settle_count;
  logic [15:0] seen_low;
  logic [2:0]  retry_count;
  logic [3:0]  miss_count [16];
  logic        marker_lost;

  logic        lock_lost;
  logic        restart_done;
  logic        retry_limit;
  logic        relock_needed;
  logic        stay;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q      <= 1'b1;
      relock_q    <= 1'b0;
      locked_all  <= 1'b0;
      fifo_failed <= 1'b0;
      valid_q     <= '0;
    end else begin
      hold_q      <= hold;
      relock_q    <= relock_cmd;
      locked_all  <= &lane_locked;
      fifo_failed <= |fifo_error;
      valid_q     <= lane_valid;
    end
  end

  assign lock_lost = !locked_all;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  assign restart_done = (&seen_low) && (&valid_q) && !fifo_failed;
  assign retry_limit  = measure_retry && (retry_count == 3'd7);

  always_comb begin
    state_next    = state;
    relock_needed = 1'b0;

    if (hold_q) begin
      state_next = STATE_IDLE;
    end else if (relock_q) begin
      state_next    = STATE_WAIT_LOCK;
      relock_needed = 1'b1;
    end else begin
      case (state)
        STATE_IDLE: begin
          state_next = STATE_WAIT_LOCK;
        end

        STATE_WAIT_LOCK: begin
          if (settle_count == 5'd31 && locked_all) begin
            state_next = STATE_RESTART;
          end
        end

        STATE_RESTART: begin
          if (lock_lost) begin
            state_next = STATE_WAIT_LOCK;
          end else if (restart_done) begin
            state_next = STATE_MEASURE;
          end
        end

        STATE_MEASURE: begin
          if (lock_lost || fifo_failed) begin
            state_next = STATE_WAIT_LOCK;
          end else if (measure_map_error || retry_limit) begin
            state_next    = STATE_WAIT_LOCK;
            relock_needed = 1'b1;
          end else if (read_start) begin
            state_next = STATE_COMPARE;
          end
        end

        STATE_COMPARE: begin
          if (lock_lost || fifo_failed) begin
            state_next = STATE_WAIT_LOCK;
          end else if (marker_lost) begin
            state_next    = STATE_WAIT_LOCK;
            relock_needed = 1'b1;
          end
        end

        default: begin
          state_next = STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Lock status comes back through the partitions' synchronizers some cycles
  // after a relock, so locks are read only after 31 cycles in WAIT_LOCK.
  always_ff @(posedge clk) begin
    if (!rst_n || state != STATE_WAIT_LOCK) begin
      settle_count <= '0;
    end else if (settle_count != 5'd31) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // Lanes must drop valid for the restart before their return counts
  always_ff @(posedge clk) begin
    if (!rst_n || state != STATE_RESTART) begin
      seen_low <= '0;
    end else begin
      seen_low <= seen_low | ~valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != STATE_MEASURE) begin
      retry_count <= '0;
    end else if (measure_retry) begin
      retry_count <= retry_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pulses to the partitions and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_relock   <= 1'b0;
      fifo_restart   <= 1'b0;
      realign_start  <= 1'b0;
      lane_map_error <= 1'b0;
    end else begin
      group_relock   <= relock_q || relock_needed;
      fifo_restart   <= (state == STATE_WAIT_LOCK) && (state_next == STATE_RESTART);
      realign_start  <= (state == STATE_COMPARE) && (state_next != STATE_COMPARE) && !hold_q;
      lane_map_error <= (state == STATE_MEASURE) && measure_map_error;
    end
  end

  assign measure_arm = (state == STATE_MEASURE);
  assign comparing   = (state == STATE_COMPARE);

  // ---------------------------------------------------------------------------
  // Read sequence, edges 0 to 3
  // ---------------------------------------------------------------------------

  // Every stage is emptied in the cycle comparing stops
  assign stay = (state_next == STATE_COMPARE);

  logic [7:0] read_word;
  logic       data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_word   <= '0;
      pat_read    <= 1'b0;
      pat_addr    <= '0;
      data_valid  <= 1'b0;
      cmp_valid   <= 1'b0;
    end else begin
      read_enable <= stay;
      read_word   <= comparing ? read_word + 8'd1 : 8'd0;
      pat_read    <= read_enable && stay;
      pat_addr    <= read_word;
      data_valid  <= pat_read && stay;
      cmp_valid   <= data_valid && stay;
    end
  end

  // Index in two parts, frame word and frame count, to keep the carry short.
  // It only has meaning with cmp_valid, so it is not held when comparing stops.
  always_ff @(posedge clk) begin
    if (!rst_n || !cmp_valid) begin
      cmp_index <= '0;
    end else begin
      cmp_index[7:0] <= cmp_index[7:0] + 8'd1;
      if (cmp_index[7:0] == 8'hff) begin
        cmp_index[27:8] <= cmp_index[27:8] + 20'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Marker flag check at the crossbar output
  // ---------------------------------------------------------------------------

  // One missing flag is a marker hit by bit errors and is only counted. Eight
  // frames in a row mean that the lane has slipped, and the block realigns.
  logic frame_start;

  assign frame_start = cmp_valid && (cmp_index[7:0] == 8'd0);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      if (!rst_n || !comparing) begin
        miss_count[l] <= '0;
      end else if (frame_start && cmp_flag[l]) begin
        miss_count[l] <= '0;
      end else if (frame_start && !miss_count[l][3]) begin
        miss_count[l] <= miss_count[l] + 4'd1;
      end
    end
  end

  always_comb begin
    marker_lost = 1'b0;
    for (int l = 0; l < 16; l++) begin
      marker_lost = marker_lost | miss_count[l][3];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < 16; l++) begin : g_marker
    c_marker_missing: cover property (@(posedge clk) disable iff (!rst_n)
      frame_start && !cmp_flag[l]);
  end

  a_marker_realign: assert property (@(posedge clk) disable iff (!rst_n)
    comparing && marker_lost |=> !comparing);
  c_marker_realign: cover property (@(posedge clk) disable iff (!rst_n)
    comparing && marker_lost);

  a_pipeline_order: assert property (@(posedge clk) disable iff (!rst_n)
    cmp_valid |-> comparing);
  c_pipeline_order: cover property (@(posedge clk) disable iff (!rst_n)
    cmp_valid);

endmodule
