// =============================================================================
// deskew_buffer.sv
// Sixteen per-lane deskew buffers with read and write addresses
// =============================================================================

module deskew_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] lane_word,
  input  logic [15:0]  lane_marker,
  input  logic [15:0]  lane_valid,
  input  logic         read_start,
  input  logic         read_enable,
  input  logic [79:0]  marker_address,
  output logic [19:0]  write_address,
  output logic [527:0] read_data
);

  logic [4:0]  write_pointer [4];
  logic [4:0]  read_address  [16];
  logic [45:0] entry_in      [16];
  logic [45:0] entry_out     [16];

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // One write pointer per group, as its four lanes are valid together
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (!rst_n) begin
        write_pointer[g] <= '0;
      end else if (lane_valid[4*g]) begin
        write_pointer[g] <= write_pointer[g] + 5'd1;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      write_address[5*g +: 5] = write_pointer[g];
    end
  end

  // Entry: spare bits, marker flag, word
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      entry_in[p] = {13'd0, lane_marker[p], lane_word[32*p +: 32]};
    end
  end

  // ---------------------------------------------------------------------------
  // Read address, edge 0
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (!rst_n) begin
        read_address[p] <= '0;
      end else if (read_start) begin
        read_address[p] <= marker_address[5*p +: 5];
      end else if (read_enable) begin
        read_address[p] <= read_address[p] + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros, edge 1
  // ---------------------------------------------------------------------------

  regfile_32x46 u_deskew0  (.clk(clk), .wen(lane_valid[0]),  .waddr(write_pointer[0]), .wdata(entry_in[0]),  .ren(read_enable), .raddr(read_address[0]),  .rdata(entry_out[0]));
  regfile_32x46 u_deskew1  (.clk(clk), .wen(lane_valid[1]),  .waddr(write_pointer[0]), .wdata(entry_in[1]),  .ren(read_enable), .raddr(read_address[1]),  .rdata(entry_out[1]));
  regfile_32x46 u_deskew2  (.clk(clk), .wen(lane_valid[2]),  .waddr(write_pointer[0]), .wdata(entry_in[2]),  .ren(read_enable), .raddr(read_address[2]),  .rdata(entry_out[2]));
  regfile_32x46 u_deskew3  (.clk(clk), .wen(lane_valid[3]),  .waddr(write_pointer[0]), .wdata(entry_in[3]),  .ren(read_enable), .raddr(read_address[3]),  .rdata(entry_out[3]));
  regfile_32x46 u_deskew4  (.clk(clk), .wen(lane_valid[4]),  .waddr(write_pointer[1]), .wdata(entry_in[4]),  .ren(read_enable), .raddr(read_address[4]),  .rdata(entry_out[4]));
  regfile_32x46 u_deskew5  (.clk(clk), .wen(lane_valid[5]),  .waddr(write_pointer[1]), .wdata(entry_in[5]),  .ren(read_enable), .raddr(read_address[5]),  .rdata(entry_out[5]));
  regfile_32x46 u_deskew6  (.clk(clk), .wen(lane_valid[6]),  .waddr(write_pointer[1]), .wdata(entry_in[6]),  .ren(read_enable), .raddr(read_address[6]),  .rdata(entry_out[6]));
  regfile_32x46 u_deskew7  (.clk(clk), .wen(lane_valid[7]),  .waddr(write_pointer[1]), .wdata(entry_in[7]),  .ren(read_enable), .raddr(read_address[7]),  .rdata(entry_out[7]));
  regfile_32x46 u_deskew8  (.clk(clk), .wen(lane_valid[8]),  .waddr(write_pointer[2]), .wdata(entry_in[8]),  .ren(read_enable), .raddr(read_address[8]),  .rdata(entry_out[8]));
  regfile_32x46 u_deskew9  (.clk(clk), .wen(lane_valid[9]),  .waddr(write_pointer[2]), .wdata(entry_in[9]),  .ren(read_enable), .raddr(read_address[9]),  .rdata(entry_out[9]));
  regfile_32x46 u_deskew10 (.clk(clk), .wen(lane_valid[10]), .waddr(write_pointer[2]), .wdata(entry_in[10]), .ren(read_enable), .raddr(read_address[10]), .rdata(entry_out[10]));
  regfile_32x46 u_deskew11 (.clk(clk), .wen(lane_valid[11]), .waddr(write_pointer[2]), .wdata(entry_in[11]), .ren(read_enable), .raddr(read_address[11]), .rdata(entry_out[11]));
  regfile_32x46 u_deskew12 (.clk(clk), .wen(lane_valid[12]), .waddr(write_pointer[3]), .wdata(entry_in[12]), .ren(read_enable), .raddr(read_address[12]), .rdata(entry_out[12]));
  regfile_32x46 u_deskew13 (.clk(clk), .wen(lane_valid[13]), .waddr(write_pointer[3]), .wdata(entry_in[13]), .ren(read_enable), .raddr(read_address[13]), .rdata(entry_out[13]));
  regfile_32x46 u_deskew14 (.clk(clk), .wen(lane_valid[14]), .waddr(write_pointer[3]), .wdata(entry_in[14]), .ren(read_enable), .raddr(read_address[14]), .rdata(entry_out[14]));
  regfile_32x46 u_deskew15 (.clk(clk), .wen(lane_valid[15]), .waddr(write_pointer[3]), .wdata(entry_in[15]), .ren(read_enable), .raddr(read_address[15]), .rdata(entry_out[15]));

  // ---------------------------------------------------------------------------
  // Deskew data register, edge 2
  // ---------------------------------------------------------------------------

  // Bits 45:33 of every entry are the spare bits written 0 and are not read back
  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      read_data[33*p +: 33] <= entry_out[p][32:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read window checks
  // ---------------------------------------------------------------------------

  // A group that missed a write while reading has underflowed, and its lead
  // has shrunk until the block realigns, so its window check stops until then.
  logic [3:0] write_gap;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (!rst_n || read_start) begin
        write_gap[g] <= 1'b0;
      end else if (read_enable && !lane_valid[4*g]) begin
        write_gap[g] <= 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_window
    logic [4:0] lead;

    assign lead = write_pointer[p/4] - read_address[p];

    a_read_window: assert property (@(posedge clk) disable iff (!rst_n)
      read_enable && !write_gap[p/4] |-> lead != 5'd0);
    c_read_window: cover property (@(posedge clk) disable iff (!rst_n)
      read_enable && !write_gap[p/4]);

    a_read_collision: assert property (@(posedge clk) disable iff (!rst_n)
      read_enable && lane_valid[p] |-> read_address[p] != write_pointer[p/4]);
    c_read_collision: cover property (@(posedge clk) disable iff (!rst_n)
      read_enable && lane_valid[p]);
  end

endmodule
