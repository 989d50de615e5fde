// =============================================================================
// pattern_memory.sv
// Four pattern macros with compare and AXI ports
// =============================================================================

module pattern_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         comparing,

  input  logic [7:0]   compare_address,
  input  logic         compare_read,
  output logic [511:0] pattern_data,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [3:0]   access_lane,
  input  logic [7:0]   access_word,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_wstrb,
  output logic         access_done,
  output logic [31:0]  access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    MERGE,
    WRITE
  } state_t;

  state_t         state;
  logic           compare_read_q;
  logic           data_clk;
  logic           row_clk;
  logic           port_access;
  logic           port_write;
  logic           load_row;
  logic [1:0]     macro;
  logic [1:0]     slot;
  logic [3:0]     macro_select;
  logic [3:0]     macro_enable;
  logic [3:0]     macro_write;
  logic [7:0]     macro_address;
  logic [127:0]   row_read [4];
  logic [127:0]   row_selected;
  logic [31:0]    word_read;
  logic [31:0]    word_merged;
  logic [127:0]   row_write;

  assign macro = access_lane[3:2];
  assign slot  = access_lane[1:0];

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------
  // The compare read always has the port, and an AXI step waits for a free
  // cycle
  assign port_access = (state == READ || state == WRITE) && !compare_read;
  assign port_write  = state == WRITE;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_select[m] = macro == m[1:0];
      macro_enable[m] = compare_read || (port_access && macro_select[m]);
      macro_write[m]  = port_access && port_write && macro_select[m];
    end
  end

  assign macro_address = compare_read ? compare_address : access_word;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  sram_256x128 u_pattern0 (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_address),
    .wdata (row_write),
    .rdata (row_read[0])
  );

  sram_256x128 u_pattern1 (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_address),
    .wdata (row_write),
    .rdata (row_read[1])
  );

  sram_256x128 u_pattern2 (
    .clk   (clk),
    .ce    (macro_enable[2]),
    .we    (macro_write[2]),
    .addr  (macro_address),
    .wdata (row_write),
    .rdata (row_read[2])
  );

  sram_256x128 u_pattern3 (
    .clk   (clk),
    .ce    (macro_enable[3]),
    .we    (macro_write[3]),
    .addr  (macro_address),
    .wdata (row_write),
    .rdata (row_read[3])
  );

  // ---------------------------------------------------------------------------
  // Compare data register, edge 3
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_read_q <= 1'b0;
    else
      compare_read_q <= compare_read;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (compare_read_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pattern_data <= {row_read[3], row_read[2], row_read[1], row_read[0]};
  end

  // ---------------------------------------------------------------------------
  // AXI read and read-modify-write
  // ---------------------------------------------------------------------------
  assign row_selected = row_read[macro];
  assign word_read    = row_selected[32*slot +: 32];

  always_comb begin
    for (int b = 0; b < 4; b++)
      word_merged[8*b +: 8] = access_wstrb[b] ? access_wdata[8*b +: 8] : word_read[8*b +: 8];
  end

  assign load_row = state == MERGE && access_write;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load_row),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int s = 0; s < 4; s++)
      row_write[32*s +: 32] <= slot == s[1:0] ? word_merged : row_selected[32*s +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_request)
            state <= READ;
        end
        READ: begin
          if (port_access)
            state <= MERGE;
        end
        MERGE: begin
          if (access_write) begin
            state <= WRITE;
          end else begin
            access_done <= 1'b1;
            state       <= IDLE;
          end
        end
        WRITE: begin
          if (port_access) begin
            access_done <= 1'b1;
            state       <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE && !access_write)
      access_rdata <= word_read;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_port_select: assert property (@(posedge clk) disable iff (!rst_n)
    port_access |-> !comparing);
  c_port_select: cover property (@(posedge clk) disable iff (!rst_n)
    port_access);

endmodule
