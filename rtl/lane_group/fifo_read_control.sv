// =============================================================================
// fifo_read_control.sv
// FIFO read pointer, restart handshake and errors
// =============================================================================
module fifo_read_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       restart_ack,
  input  logic       overflow,
  input  logic [3:0] write_pointer_gray,
  output logic       restart_request,
  output logic [3:0] read_pointer_gray,
  output logic [7:0] read_select,
  output logic       reading,
  output logic       fifo_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CLEAR,
    REQUEST,
    DRAIN,
    START,
    RUN
  } read_state_t;

  localparam logic [3:0] START_LEVEL = 4'd2;

  read_state_t state;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  write_pointer;
  logic [3:0]  occupancy;
  logic        start_read;
  logic        in_range;
  logic        underflow;
  logic        restart_pending;

  // Pointer arithmetic
  assign write_pointer[3]  = write_pointer_gray[3];
  assign write_pointer[2]  = write_pointer_gray[2] ^ write_pointer[3];
  assign write_pointer[1]  = write_pointer_gray[1] ^ write_pointer[2];
  assign write_pointer[0]  = write_pointer_gray[0] ^ write_pointer[1];
  assign occupancy         = write_pointer - read_pointer;
  assign read_pointer_next = read_pointer + 4'd1;

  // Reading starts at occupancy two and then runs every cycle. A view
  // above eight means that the write side was reset alone, and it is
  // handled as an underflow.
  assign in_range   = occupancy != 4'd0 && occupancy <= 4'd8;
  assign start_read = state == START && occupancy >= START_LEVEL && occupancy <= 4'd8;
  assign underflow  = state == RUN && !in_range;
  assign reading    = !restart && (start_read || (state == RUN && in_range));

  // Restart handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      restart_request <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      case (state)
        WAIT_CLEAR: begin
          if (!restart_ack) begin
            state           <= REQUEST;
            restart_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (restart_ack) begin
            state           <= DRAIN;
            restart_request <= 1'b0;
          end
        end
        DRAIN: begin
          if (!restart_ack) begin
            restart_pending <= 1'b0;
            if (restart_pending || restart) begin
              state <= WAIT_CLEAR;
            end else begin
              state <= START;
            end
          end else if (restart) begin
            restart_pending <= 1'b1;
          end
        end
        default: begin
          if (restart) begin
            state <= WAIT_CLEAR;
          end else if (start_read) begin
            state <= RUN;
          end else if (underflow) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read pointer, cleared when the write side has emptied. The entry
  // select is kept one-hot beside it, because it fans out to every bit of
  // the read mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_select       <= 8'd1;
    end else if (state == REQUEST && restart_ack) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_select       <= 8'd1;
    end else if (reading) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_select       <= {read_select[6:0], read_select[7]};
    end
  end

  // Error, held until a restart completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_error <= 1'b0;
    end else if (state == DRAIN && !restart_ack) begin
      fifo_error <= 1'b0;
    end else if (underflow || overflow) begin
      fifo_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_read_not_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(reading) || (occupancy != 4'd0));
  c_read_not_empty: cover property (@(posedge clk) disable iff (!rst_n)
    reading);

  a_read_gray_step: assert property (@(posedge clk) disable iff (!rst_n)
    !($changed(read_pointer_gray) && state != DRAIN) || ($onehot(read_pointer_gray ^ $past(read_pointer_gray))));
  c_read_gray_step: cover property (@(posedge clk) disable iff (!rst_n)
    $changed(read_pointer_gray) && state != DRAIN);

  a_read_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
    !(reading) || (occupancy <= 4'd8));
  c_read_occupancy: cover property (@(posedge clk) disable iff (!rst_n)
    reading);

  a_read_select: assert property (@(posedge clk) disable iff (!rst_n)
    !(reading) || (read_select == 8'(1 << read_pointer[2:0])));
  c_read_select: cover property (@(posedge clk) disable iff (!rst_n)
    reading);

  a_read_every_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !(state == RUN && !restart && !underflow) || reading);
  c_read_every_cycle: cover property (@(posedge clk) disable iff (!rst_n)
    state == RUN && !restart && !underflow);

endmodule
