// =============================================================================
// marker_check.sv
// Marker check at the locked offset
// =============================================================================
module marker_check (
  input  logic        clk,
  input  logic [31:0] aligned_word,
  input  logic [3:0]  lock_number,
  input  logic [7:0]  marker_phase,
  input  logic [7:0]  frame_position,
  output logic        check_phase,
  output logic        check_accept
);

  localparam logic [23:0] SYNC_FIELD  = 24'hB74E1D;
  localparam logic [5:0]  ERROR_LIMIT = 6'd4;

  logic [31:0] reference;
  logic [31:0] difference;
  logic [1:0]  sum_pair   [16];
  logic [2:0]  sum_quad   [8];
  logic [3:0]  sum_octet  [4];
  logic [4:0]  sum_half   [2];
  logic [5:0]  distance;

  assign reference  = {SYNC_FIELD, lock_number, ~lock_number};
  assign difference = aligned_word ^ reference;

  // Bit error count tree
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sum_pair[i] = {1'b0, difference[2*i]} + {1'b0, difference[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum_quad[i] = {1'b0, sum_pair[2*i]} + {1'b0, sum_pair[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum_octet[i] = {1'b0, sum_quad[2*i]} + {1'b0, sum_quad[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum_half[i] = {1'b0, sum_octet[2*i]} + {1'b0, sum_octet[2*i+1]};
    end
    distance = {1'b0, sum_half[0]} + {1'b0, sum_half[1]};
  end

  always_ff @(posedge clk) begin
    check_phase  <= frame_position == marker_phase;
    check_accept <= distance <= ERROR_LIMIT;
  end

endmodule
