// =============================================================================
// fifo_write_control.sv
// FIFO write pointer, flush and overflow
// =============================================================================
module fifo_write_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart_request,
  input  logic [3:0] read_pointer_gray,
  output logic [3:0] write_pointer_gray,
  output logic [7:0] entry_enable,
  output logic       restart_ack,
  output logic       overflow,
  output logic       overflow_drop
);

  typedef enum logic [1:0] {
    HELD,
    FLUSH,
    RUNNING
  } write_state_t;

  write_state_t state;
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   read_pointer;
  logic [3:0]   occupancy;
  logic         full;
  logic         writing;

  // Pointer arithmetic. A view of eight or more counts as full, so a read
  // side reset alone ends in an overflow rather than in overwritten entries.
  assign read_pointer[3]    = read_pointer_gray[3];
  assign read_pointer[2]    = read_pointer_gray[2] ^ read_pointer[3];
  assign read_pointer[1]    = read_pointer_gray[1] ^ read_pointer[2];
  assign read_pointer[0]    = read_pointer_gray[0] ^ read_pointer[1];
  assign occupancy          = write_pointer - read_pointer;
  assign full               = occupancy[3];
  assign writing            = state == RUNNING && !restart_request && !full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_enable[e] = writing && write_pointer[2:0] == 3'(e);
    end
  end

  // Flush handshake and writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= HELD;
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      restart_ack        <= 1'b0;
      overflow           <= 1'b0;
      overflow_drop      <= 1'b0;
    end else begin
      overflow_drop <= 1'b0;
      if (restart_request && state != FLUSH) begin
        state              <= FLUSH;
        write_pointer      <= '0;
        write_pointer_gray <= '0;
        restart_ack        <= 1'b1;
        overflow           <= 1'b0;
      end else if (state == FLUSH && !restart_request) begin
        state       <= RUNNING;
        restart_ack <= 1'b0;
      end else if (state == RUNNING && full) begin
        state         <= HELD;
        overflow      <= 1'b1;
        overflow_drop <= 1'b1;
      end else if (writing) begin
        write_pointer      <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_write_not_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(|entry_enable) || (!full));
  c_write_not_full: cover property (@(posedge clk) disable iff (!rst_n)
    (|entry_enable));

  a_write_entry_select: assert property (@(posedge clk) disable iff (!rst_n)
    !(|entry_enable) || ($onehot(entry_enable)));
  c_write_entry_select: cover property (@(posedge clk) disable iff (!rst_n)
    (|entry_enable));

  a_write_gray_step: assert property (@(posedge clk) disable iff (!rst_n)
    !($changed(write_pointer_gray) && state != FLUSH) || ($onehot(write_pointer_gray ^ $past(write_pointer_gray))));
  c_write_gray_step: cover property (@(posedge clk) disable iff (!rst_n)
    $changed(write_pointer_gray) && state != FLUSH);

  a_write_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
    !(|entry_enable) || (occupancy <= 4'd7));
  c_write_occupancy: cover property (@(posedge clk) disable iff (!rst_n)
    (|entry_enable));

endmodule
