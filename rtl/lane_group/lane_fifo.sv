// =============================================================================
// lane_fifo.sv
// Asynchronous FIFO from grp_clk into core_clk
// =============================================================================
module lane_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic [131:0] write_data,
  output logic         overflow_drop,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         restart,
  output logic [127:0] lane_word,
  output logic [3:0]   lane_marker,
  output logic [3:0]   lane_valid,
  output logic         fifo_error,
  input  logic         scan_en
);

  logic [3:0]   write_pointer_gray;
  logic [3:0]   write_pointer_gray_sync;
  logic [3:0]   read_pointer_gray;
  logic [3:0]   read_pointer_gray_sync;
  logic [7:0]   entry_enable;
  logic         restart_request;
  logic         restart_request_sync;
  logic         restart_ack;
  logic         restart_ack_sync;
  logic         overflow;
  logic         overflow_sync;
  logic [7:0]   read_select;
  logic         reading;
  logic [131:0] read_data;
  logic [127:0] read_word;
  logic [3:0]   read_marker;

  // Write side
  sync_cell #(
    .WIDTH (5)
  ) u_write_sync (
    .clk (write_clk),
    .d   ({restart_request, read_pointer_gray}),
    .q   ({restart_request_sync, read_pointer_gray_sync})
  );

  fifo_write_control u_write (
    .clk                (write_clk),
    .rst_n              (write_rst_n),
    .restart_request    (restart_request_sync),
    .read_pointer_gray  (read_pointer_gray_sync),
    .write_pointer_gray (write_pointer_gray),
    .entry_enable       (entry_enable),
    .restart_ack        (restart_ack),
    .overflow           (overflow),
    .overflow_drop      (overflow_drop)
  );

  fifo_storage u_storage (
    .write_clk    (write_clk),
    .scan_en      (scan_en),
    .entry_enable (entry_enable),
    .write_data   (write_data),
    .read_select  (read_select),
    .read_data    (read_data)
  );

  // Read side
  sync_cell #(
    .WIDTH (6)
  ) u_read_sync (
    .clk (read_clk),
    .d   ({restart_ack, overflow, write_pointer_gray}),
    .q   ({restart_ack_sync, overflow_sync, write_pointer_gray_sync})
  );

  fifo_read_control u_read (
    .clk                (read_clk),
    .rst_n              (read_rst_n),
    .restart            (restart),
    .restart_ack        (restart_ack_sync),
    .overflow           (overflow_sync),
    .write_pointer_gray (write_pointer_gray_sync),
    .restart_request    (restart_request),
    .read_pointer_gray  (read_pointer_gray),
    .read_select        (read_select),
    .reading            (reading),
    .fifo_error         (fifo_error)
  );

  // Entry layout is 33 bits per lane, marker flag on top
  for (genvar l = 0; l < 4; l++) begin : gen_read_lane
    assign read_word[32*l +: 32] = read_data[33*l +: 32];
    assign read_marker[l]        = read_data[33*l + 32];
  end

  // Output registers
  always_ff @(posedge read_clk) begin
    lane_word <= read_word;
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      lane_marker <= '0;
      lane_valid  <= '0;
    end else begin
      lane_marker <= read_marker & {4{reading}};
      lane_valid  <= {4{reading}};
    end
  end

endmodule
