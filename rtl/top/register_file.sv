// =============================================================================
// register_file.sv
// Control and status registers in the core domain
// =============================================================================

module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_early_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         response,
  output logic [1:0]   response_code,
  output logic [31:0]  response_rdata,

  output logic         enable,
  output logic         snapshot,
  output logic         clear,
  output logic         relock_request,
  output logic         rate_write,
  output logic         rate_value,

  input  logic         rate_slow,
  input  logic         rate_busy,
  input  logic         clock_slow,
  input  logic         comparing,
  input  logic         saturated,
  input  logic         lane_map_error,
  input  logic         realign_start,
  input  logic [15:0]  lane_locked,
  input  logic [15:0]  lane_dup,
  input  logic [63:0]  lane_number,
  input  logic [79:0]  lane_offset,
  input  logic [79:0]  lane_delay,
  input  logic [511:0] error_snapshot,
  input  logic [47:0]  bit_snapshot,
  input  logic [31:0]  dropped_snapshot,

  output logic         pattern_request,
  output logic         pattern_write,
  output logic [3:0]   pattern_lane,
  output logic [7:0]   pattern_word,
  output logic [31:0]  pattern_wdata,
  output logic [3:0]   pattern_wstrb,
  input  logic         pattern_done,
  input  logic [31:0]  pattern_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    PATTERN,
    RESPOND
  } state_t;

  // Register selects
  localparam int SEL_CONTROL   = 0;
  localparam int SEL_RATE      = 1;
  localparam int SEL_STATUS    = 2;
  localparam int SEL_LOCKED    = 3;
  localparam int SEL_REALIGN   = 4;
  localparam int SEL_LANE_INFO = 5;
  localparam int SEL_ERROR     = 6;
  localparam int SEL_BIT_LO    = 7;
  localparam int SEL_BIT_HI    = 8;
  localparam int SEL_DROPPED   = 9;
  localparam int SEL_PATTERN   = 10;
  localparam int SELECTS       = 11;

  state_t               state;
  logic [SELECTS-1:0]   select;
  logic [SELECTS-1:0]   select_next;
  logic [3:0]           select_index;
  logic                 access_write;
  logic [31:0]          access_wdata;
  logic [3:0]           access_wstrb;
  logic                 lane_map_error_sticky;
  logic [31:0]          realign_count;
  logic [31:0]          read_value;
  logic [1:0]           execute_code;
  logic                 load_rdata;
  logic                 rdata_clk;
  logic [31:0]          rdata_next;
  logic [31:0]          lane_info [16];
  logic [31:0]          error_count [16];
  logic                 write_now;
  logic                 request_seen;
  logic                 accept;

  // ---------------------------------------------------------------------------
  // Address decode, registered on the way in
  // ---------------------------------------------------------------------------
  always_comb begin
    select_next = '0;
    select_next[SEL_CONTROL]   = request_address == 14'h0000;
    select_next[SEL_RATE]      = request_address == 14'h0001;
    select_next[SEL_STATUS]    = request_address == 14'h0002;
    select_next[SEL_LOCKED]    = request_address == 14'h0003;
    select_next[SEL_REALIGN]   = request_address == 14'h0004;
    select_next[SEL_LANE_INFO] = request_address[15:6] == 10'h001;
    select_next[SEL_ERROR]     = request_address[15:6] == 10'h004;
    select_next[SEL_BIT_LO]    = request_address == 14'h0050;
    select_next[SEL_BIT_HI]    = request_address == 14'h0051;
    select_next[SEL_DROPPED]   = request_address == 14'h0052;
    select_next[SEL_PATTERN]   = request_address[15:14] == 2'b01;
  end

  // The AXI clock runs ahead of the core tree, so request is registered once
  // before it is acted on. The request fields then wait a full core cycle
  // and never change at an edge that loads them, and the constraints drop
  // their hold check into this block.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= request;
  end

  assign accept = state == IDLE && request_seen;

  always_ff @(posedge clk) begin
    if (accept) begin
      select        <= select_next;
      select_index  <= request_address[5:2];
      access_write  <= request_write;
      access_wdata  <= request_wdata;
      access_wstrb  <= request_wstrb;
      pattern_lane  <= request_address[13:10];
      pattern_word  <= request_address[9:2];
    end
  end

  assign pattern_write = access_write;
  assign pattern_wdata = access_wdata;
  assign pattern_wstrb = access_wstrb;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // An access that meets an early core reset is refused with SLVERR, so that
  // every request is answered before the core logic enters reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      response        <= 1'b0;
      pattern_request <= 1'b0;
    end else begin
      pattern_request <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen)
            state <= EXECUTE;
        end
        EXECUTE: begin
          if (select[SEL_PATTERN] && execute_code == RESP_OKAY) begin
            pattern_request <= 1'b1;
            state           <= PATTERN;
          end else begin
            response <= 1'b1;
            state    <= RESPOND;
          end
        end
        PATTERN: begin
          if (pattern_done) begin
            response <= 1'b1;
            state    <= RESPOND;
          end
        end
        RESPOND: begin
          if (!request_seen) begin
            response <= 1'b0;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response code
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!reset_early_n)
      execute_code = RESP_SLVERR;
    else if (select == '0)
      execute_code = RESP_DECERR;
    else if (select[SEL_PATTERN] && (enable || comparing))
      execute_code = RESP_SLVERR;
    else if (select[SEL_RATE] && access_write && rate_busy)
      execute_code = RESP_SLVERR;
    else
      execute_code = RESP_OKAY;
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE)
      response_code <= execute_code;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      lane_info[p]   = {15'b0, lane_locked[p], 2'b0, lane_delay[5*p +: 5], lane_offset[5*p +: 5], lane_number[4*p +: 4]};
      error_count[p] = error_snapshot[32*p +: 32];
    end
  end

  always_comb begin
    read_value = '0;
    case (1'b1)
      select[SEL_CONTROL]:   read_value = {31'b0, enable};
      select[SEL_RATE]:      read_value = {31'b0, rate_slow};
      select[SEL_STATUS]:    read_value = {27'b0, clock_slow, rate_busy, lane_map_error_sticky, saturated, comparing};
      select[SEL_LOCKED]:    read_value = {lane_dup, lane_locked};
      select[SEL_REALIGN]:   read_value = realign_count;
      select[SEL_LANE_INFO]: read_value = lane_info[select_index];
      select[SEL_ERROR]:     read_value = error_count[select_index];
      select[SEL_BIT_LO]:    read_value = bit_snapshot[31:0];
      select[SEL_BIT_HI]:    read_value = {16'b0, bit_snapshot[47:32]};
      select[SEL_DROPPED]:   read_value = dropped_snapshot;
      default:               read_value = '0;
    endcase
  end

  // Read data of a failed or written access is 0
  always_comb begin
    load_rdata = 1'b0;
    rdata_next = '0;
    if (state == EXECUTE && !(select[SEL_PATTERN] && execute_code == RESP_OKAY)) begin
      load_rdata = 1'b1;
      if (!access_write && execute_code == RESP_OKAY)
        rdata_next = read_value;
    end else if (state == PATTERN && pattern_done) begin
      load_rdata = 1'b1;
      if (!access_write)
        rdata_next = pattern_rdata;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (load_rdata),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    response_rdata <= rdata_next;
  end

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------
  assign write_now = state == EXECUTE && access_write && execute_code == RESP_OKAY && access_wstrb[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      snapshot       <= 1'b0;
      clear          <= 1'b0;
      relock_request <= 1'b0;
      rate_write     <= 1'b0;
      rate_value     <= 1'b0;
    end else begin
      snapshot       <= write_now && select[SEL_CONTROL] && access_wdata[1];
      clear          <= write_now && select[SEL_CONTROL] && access_wdata[2];
      relock_request <= write_now && select[SEL_CONTROL] && access_wdata[3];
      rate_write     <= write_now && select[SEL_RATE] && access_wdata[0] != rate_slow;
      if (write_now && select[SEL_CONTROL])
        enable <= access_wdata[0];
      if (write_now && select[SEL_RATE])
        rate_value <= access_wdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status and realignment count
  // ---------------------------------------------------------------------------
  // An event in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_map_error_sticky <= 1'b0;
      realign_count         <= '0;
    end else begin
      if (lane_map_error)
        lane_map_error_sticky <= 1'b1;
      else if (clear)
        lane_map_error_sticky <= 1'b0;

      if (clear)
        realign_count <= {31'b0, realign_start};
      else if (realign_start && realign_count != '1)
        realign_count <= realign_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_select_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    state == EXECUTE |-> $onehot0(select));
  c_select_onehot: cover property (@(posedge clk) disable iff (!rst_n)
    state == EXECUTE);

  a_request_fields_held: assert property (@(posedge clk) disable iff (!rst_n)
    $changed({request_write, request_address, request_wdata, request_wstrb}) |-> !$past(accept));
  c_request_fields_held: cover property (@(posedge clk) disable iff (!rst_n)
    $changed({request_write, request_address, request_wdata, request_wstrb}));

  a_pattern_idle: assert property (@(posedge clk) disable iff (!rst_n)
    pattern_request |-> !enable && !comparing);
  c_pattern_idle: cover property (@(posedge clk) disable iff (!rst_n)
    pattern_request);

endmodule
