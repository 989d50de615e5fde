// =============================================================================
// count_bank.sv
// Error, bit and dropped counts with snapshot
// =============================================================================

module count_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         count_valid,
  input  logic         freeze,
  input  logic [255:0] error_partial,
  input  logic [4:0]   dropped_increment,
  input  logic         snapshot,
  input  logic         clear,

  output logic         saturated,
  output logic [511:0] error_snapshot,
  output logic [47:0]  bit_snapshot,
  output logic [31:0]  dropped_snapshot
);

  logic [31:0] error_count [16];
  logic [47:0] bit_count;
  logic [31:0] dropped_count;

  logic        update;
  logic        bit_full;
  logic        count_enable;
  logic        snapshot_enable;
  logic        count_clk;
  logic        snapshot_clk;
  logic [5:0]  lane_sum [16];
  logic [32:0] error_total [16];
  logic [32:0] dropped_total;

  // ---------------------------------------------------------------------------
  // Increments
  // ---------------------------------------------------------------------------
  // The bit count only ever adds 512, so bits 47:9 all set means that the
  // next add passes 2^48 - 1
  assign update   = count_valid && !freeze && !saturated;
  assign bit_full = &bit_count[47:9];

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      lane_sum[l] = {2'b0, error_partial[16*l +: 4]}
                  + {2'b0, error_partial[16*l + 4 +: 4]}
                  + {2'b0, error_partial[16*l + 8 +: 4]}
                  + {2'b0, error_partial[16*l + 12 +: 4]};
      error_total[l] = {1'b0, error_count[l]} + {27'b0, lane_sum[l]};
    end
    dropped_total = {1'b0, dropped_count} + {28'b0, dropped_increment};
  end

  // ---------------------------------------------------------------------------
  // Live counts
  // ---------------------------------------------------------------------------
  assign count_enable = !rst_n || clear || update;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      for (int l = 0; l < 16; l++)
        error_count[l] <= '0;
      bit_count     <= '0;
      dropped_count <= '0;
      saturated     <= 1'b0;
    end else if (bit_full) begin
      bit_count <= '1;
      saturated <= 1'b1;
    end else begin
      for (int l = 0; l < 16; l++)
        error_count[l] <= error_total[l][32] ? '1 : error_total[l][31:0];
      bit_count[47:9] <= bit_count[47:9] + 39'd1;
      dropped_count   <= dropped_total[32] ? '1 : dropped_total[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  assign snapshot_enable = !rst_n || snapshot;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      error_snapshot   <= '0;
      bit_snapshot     <= '0;
      dropped_snapshot <= '0;
    end else begin
      for (int l = 0; l < 16; l++)
        error_snapshot[32*l +: 32] <= error_count[l];
      bit_snapshot     <= bit_count;
      dropped_snapshot <= dropped_count;
    end
  end

endmodule
