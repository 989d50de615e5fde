// =============================================================================
// lane_crossbar.sv
// Physical to logical lane crossbar, edge 3
// =============================================================================

module lane_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         comparing,
  input  logic         select_write,
  input  logic [3:0]   select_logical,
  input  logic [3:0]   select_physical,
  input  logic [527:0] read_data,
  output logic [511:0] cmp_word,
  output logic [15:0]  cmp_flag
);

  logic [15:0] select   [16];
  logic [32:0] entry    [16];
  logic [32:0] gathered [16];

  // ---------------------------------------------------------------------------
  // Select registers
  // ---------------------------------------------------------------------------

  // One-hot selects turn the 16:1 select into a shallow AND-OR tree
  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      if (!rst_n) begin
        select[l] <= 16'd1 << l;
      end else if (select_write && select_logical == 4'(l)) begin
        select[l] <= 16'd1 << select_physical;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // 16:1 select and output register
  // ---------------------------------------------------------------------------

  // The select spans the deskew row, so it has the whole cycle to itself
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      entry[p] = read_data[33*p +: 33];
    end
    for (int l = 0; l < 16; l++) begin
      gathered[l] = '0;
      for (int p = 0; p < 16; p++) begin
        gathered[l] = gathered[l] | ({33{select[l][p]}} & entry[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      cmp_word[32*l +: 32] <= gathered[l][31:0];
      cmp_flag[l]          <= gathered[l][32];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every logical lane one-hot, every physical lane taken once
  logic [15:0] selected;
  logic        one_hot;

  always_comb begin
    selected = '0;
    one_hot  = 1'b1;
    for (int l = 0; l < 16; l++) begin
      selected = selected | select[l];
      one_hot  = one_hot && (select[l] != 16'd0) && ((select[l] & (select[l] - 16'd1)) == 16'd0);
    end
  end

  a_select_permutation: assert property (@(posedge clk) disable iff (!rst_n)
    comparing |-> one_hot && (&selected));
  c_select_permutation: cover property (@(posedge clk) disable iff (!rst_n)
    comparing);

endmodule
