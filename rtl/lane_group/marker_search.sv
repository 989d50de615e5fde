// =============================================================================
// marker_search.sv
// Multi-offset marker search, gated while locked
// =============================================================================
module marker_search #(
  parameter int MARKER_OFFSETS = 32
) (
  input  logic        clk,
  input  logic        hunting,
  input  logic        scan_en,
  input  logic [63:0] window,
  input  logic [1:0]  frame_group,
  output logic        found,
  output logic        found_multiple,
  output logic [4:0]  found_offset,
  output logic [3:0]  found_number
);

  localparam int          SEARCH_WIDTH = MARKER_OFFSETS + 31;
  localparam int          GROUPS       = 32 / MARKER_OFFSETS;
  localparam int          CHUNKS       = MARKER_OFFSETS / 4;
  localparam logic [1:0]  GROUP_MASK   = 2'(GROUPS - 1);
  localparam logic [23:0] SYNC_FIELD   = 24'hB74E1D;

  logic                      search_clk;
  logic [1:0]                group;
  logic [SEARCH_WIDTH-1:0]   search_window_next;
  logic [SEARCH_WIDTH-1:0]   search_window;
  logic [1:0]                search_group;
  logic [MARKER_OFFSETS-1:0] match_next;
  logic [3:0]                number_next;
  logic [MARKER_OFFSETS-1:0] match;
  logic [3:0]                match_number;
  logic [1:0]                match_group;
  logic [CHUNKS-1:0]         chunk_any;
  logic [CHUNKS-1:0]         chunk_multiple;
  logic                      multiple_next;
  logic [4:0]                offset_low;

  // Search clock, stopped while locked
  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (hunting),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // Offset group select
  assign group = frame_group & GROUP_MASK;

  always_comb begin
    search_window_next = window[SEARCH_WIDTH-1:0];
    for (int g = 1; g < GROUPS; g++) begin
      if (group == 2'(g)) begin
        search_window_next = window[g*MARKER_OFFSETS +: SEARCH_WIDTH];
      end
    end
  end

  always_ff @(posedge search_clk) begin
    search_window <= search_window_next;
    search_group  <= group;
  end

  // Sync field and complement compare
  always_comb begin
    number_next = '0;
    for (int j = 0; j < MARKER_OFFSETS; j++) begin
      match_next[j] = (search_window[j+8 +: 24] == SYNC_FIELD) &&
                      (search_window[j +: 4] == ~search_window[j+4 +: 4]);
      number_next   = number_next | ({4{match_next[j]}} & search_window[j+4 +: 4]);
    end
  end

  always_ff @(posedge search_clk) begin
    match        <= match_next;
    match_number <= number_next;
    match_group  <= search_group;
  end

  // Match summary
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_any[c]      = |match[4*c +: 4];
      chunk_multiple[c] = 1'b0;
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          chunk_multiple[c] = chunk_multiple[c] | (match[4*c+a] & match[4*c+b]);
        end
      end
    end
    multiple_next = |chunk_multiple;
    for (int a = 0; a < CHUNKS - 1; a++) begin
      for (int b = a + 1; b < CHUNKS; b++) begin
        multiple_next = multiple_next | (chunk_any[a] & chunk_any[b]);
      end
    end
    offset_low = '0;
    for (int j = 0; j < MARKER_OFFSETS; j++) begin
      offset_low = offset_low | ({5{match[j]}} & 5'(j));
    end
  end

  always_ff @(posedge search_clk) begin
    found          <= |match;
    found_multiple <= multiple_next;
    found_offset   <= (5'(match_group) * 5'(MARKER_OFFSETS)) | offset_low;
    found_number   <= match_number;
  end

endmodule
