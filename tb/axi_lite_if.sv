// =============================================================================
// axi_lite_if.sv
// AXI4-Lite signals and master bookkeeping
// =============================================================================

interface axi_lite_if (input logic clk);

  timeunit 1ns;
  timeprecision 1fs;

  logic        rst_n = 1'b0;
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;

  // Master state, shared with the bench's monitors
  bit     write_busy = 1'b0;
  bit     read_busy = 1'b0;
  bit     write_waiting = 1'b0;
  bit     read_waiting = 1'b0;
  bit     write_taken = 1'b0;
  bit     read_taken = 1'b0;
  bit     failed = 1'b0;
  real    rise_time = 0.0;
  real    write_accept_time = 0.0;
  real    read_accept_time = 0.0;
  longint writes = 0;
  longint reads = 0;
  event   write_accepted;
  event   read_accepted;

  always @(posedge clk)
    rise_time = $realtime;

endinterface
