// =============================================================================
// fifo_storage.sv
// FIFO entries with one clock gate each
// =============================================================================
module fifo_storage (
  input  logic         write_clk,
  input  logic         scan_en,
  input  logic [7:0]   entry_enable,
  input  logic [131:0] write_data,
  input  logic [7:0]   read_select,
  output logic [131:0] read_data
);

  logic [131:0] entry_data [8];

  for (genvar e = 0; e < 8; e++) begin : gen_entry
    logic         entry_clk;
    logic [131:0] data;

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry_data[e] = data;
  end

  // One-hot read select, timed on the read clock
  always_comb begin
    read_data = '0;
    for (int e = 0; e < 8; e++) begin
      read_data = read_data | (entry_data[e] & {132{read_select[e]}});
    end
  end

endmodule
