// =============================================================================
// rate_control.sv
// Live rate change sequence and compare hold
// =============================================================================

module rate_control (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic rate_write,
  input  logic rate_value,
  input  logic relock_request,
  input  logic clock_slow,
  output logic rate_slow,
  output logic select_slow,
  output logic rate_busy,
  output logic count_freeze,
  output logic hold,
  output logic relock_cmd
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWITCH,
    SETTLE
  } state_t;

  // Drain covers the 5-stage compare path with margin
  localparam logic [3:0] DRAIN_LAST  = 4'd7;
  localparam logic [3:0] SETTLE_LAST = 4'd15;

  state_t     state;
  logic [3:0] cycles;
  logic       settled;

  assign settled = state == SETTLE && cycles == SETTLE_LAST;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      cycles      <= '0;
      rate_slow   <= 1'b0;
      select_slow <= 1'b0;
      rate_busy   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          cycles <= '0;
          if (rate_write) begin
            rate_slow <= rate_value;
            rate_busy <= 1'b1;
            state     <= DRAIN;
          end
        end
        DRAIN: begin
          cycles <= cycles + 4'd1;
          if (cycles == DRAIN_LAST) begin
            select_slow <= rate_slow;
            state       <= SWITCH;
          end
        end
        SWITCH: begin
          cycles <= '0;
          if (clock_slow == select_slow)
            state <= SETTLE;
        end
        SETTLE: begin
          cycles <= cycles + 4'd1;
          if (settled) begin
            rate_busy <= 1'b0;
            state     <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Compare hold, count freeze and relock
  // ---------------------------------------------------------------------------
  // Counting stops in the cycle of the rate write itself, one cycle before
  // the hold reaches the alignment logic
  assign count_freeze = rate_write || rate_busy;
  assign hold         = !enable || rate_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      relock_cmd <= 1'b0;
    else
      relock_cmd <= relock_request || settled;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_select_drained: assert property (@(posedge clk) disable iff (!rst_n)
    select_slow != $past(select_slow) |-> $past(state == DRAIN && cycles == DRAIN_LAST));
  c_select_drained: cover property (@(posedge clk) disable iff (!rst_n)
    select_slow != $past(select_slow));

endmodule
