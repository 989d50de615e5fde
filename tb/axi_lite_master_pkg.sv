// =============================================================================
// axi_lite_master_pkg.sv
// AXI4-Lite master driven from axi_clk_out
// =============================================================================

package axi_lite_master_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  class axi_lite_master;
    virtual axi_lite_if port;
    real settle_ns;
    int  patience;
    real write_done = -1.0;
    real read_done = -1.0;
    int  stall_percent = 0;

    function new(virtual axi_lite_if port, real settle_ns, int patience);
      this.port = port;
      this.settle_ns = settle_ns;
      this.patience = patience;
    endfunction

    // Held like the bench's own failure, so that no pass follows
    task stop(string message);
      if (!port.failed) begin
        port.failed = 1'b1;
        $display("[%0.3f ns] %s", $realtime, message);
        $display("BENCH FAIL axi");
      end
      $finish;
      forever #(1.0);
    endtask

    task take_write_port();
      forever begin
        wait (!port.write_busy);
        if (!port.write_busy) begin
          port.write_busy = 1'b1;
          break;
        end
      end
    endtask

    task take_read_port();
      forever begin
        wait (!port.read_busy);
        if (!port.read_busy) begin
          port.read_busy = 1'b1;
          break;
        end
      end
    endtask

    // Inputs change on the falling edge; outputs are read once that change has
    // settled, and a handshake seen then completes on the next rising edge.
    // The response is 2'bxx when axi_rst_n cut the access short.
    task write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
               output logic [1:0] response, input int address_wait = 0, input int data_wait = 0);
      bit address_done;
      bit data_done;
      bit address_fire;
      bit data_fire;
      int cycles;
      bit held;
      logic [1:0] held_response;
      take_write_port();
      wait (port.rst_n);
      if ($realtime != write_done)
        @(negedge port.clk);
      port.awaddr = address;
      port.wdata = data;
      port.wstrb = strobe;
      port.awvalid = address_wait == 0;
      port.wvalid = data_wait == 0;
      address_done = 1'b0;
      data_done = 1'b0;
      cycles = 0;
      response = 2'bxx;
      while (!(address_done && data_done)) begin
        #(settle_ns);
        address_fire = port.awvalid && port.awready;
        data_fire = port.wvalid && port.wready;
        @(negedge port.clk);
        cycles++;
        if (!port.rst_n) begin
          port.awvalid = 1'b0;
          port.wvalid = 1'b0;
          port.write_busy = 1'b0;
          return;
        end
        if (address_fire) begin
          address_done = 1'b1;
          port.awvalid = 1'b0;
          port.write_accept_time = port.rise_time;
        end
        if (data_fire) begin
          data_done = 1'b1;
          port.wvalid = 1'b0;
        end
        if (!address_done && cycles >= address_wait)
          port.awvalid = 1'b1;
        if (!data_done && cycles >= data_wait)
          port.wvalid = 1'b1;
        if (cycles > patience)
          stop($sformatf("write to %h not accepted after %0d cycles", address, cycles));
      end
      port.write_waiting = 1'b1;
      -> port.write_accepted;
      cycles = 0;
      held = 1'b0;
      port.bready = $urandom_range(99, 0) >= stall_percent;
      forever begin
        #(settle_ns);
        if (!port.rst_n) begin
          port.write_waiting = 1'b0;
          break;
        end
        if (held && (!port.bvalid || port.bresp !== held_response))
          stop($sformatf("write response to %h changed while bready was low", address));
        if (port.bvalid && port.bready) begin
          response = port.bresp;
          port.write_waiting = 1'b0;
          port.write_taken = 1'b1;
          break;
        end
        held = port.bvalid;
        held_response = port.bresp;
        @(negedge port.clk);
        if (!port.bready)
          port.bready = $urandom_range(99, 0) >= stall_percent;
        cycles++;
        if (cycles > patience)
          stop($sformatf("write to %h accepted but no response after %0d cycles", address, cycles));
      end
      port.writes++;
      write_done = $realtime;
      port.write_busy = 1'b0;
    endtask

    task read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      bit address_fire;
      int cycles;
      bit held;
      logic [1:0] held_response;
      logic [31:0] held_data;
      take_read_port();
      wait (port.rst_n);
      if ($realtime != read_done)
        @(negedge port.clk);
      port.araddr = address;
      port.arvalid = 1'b1;
      cycles = 0;
      response = 2'bxx;
      data = 'x;
      forever begin
        #(settle_ns);
        address_fire = port.arvalid && port.arready;
        @(negedge port.clk);
        cycles++;
        if (!port.rst_n) begin
          port.arvalid = 1'b0;
          port.read_busy = 1'b0;
          return;
        end
        if (address_fire) begin
          port.arvalid = 1'b0;
          port.read_accept_time = port.rise_time;
          break;
        end
        if (cycles > patience)
          stop($sformatf("read of %h not accepted after %0d cycles", address, cycles));
      end
      port.read_waiting = 1'b1;
      -> port.read_accepted;
      cycles = 0;
      held = 1'b0;
      port.rready = $urandom_range(99, 0) >= stall_percent;
      forever begin
        #(settle_ns);
        if (!port.rst_n) begin
          port.read_waiting = 1'b0;
          break;
        end
        if (held && (!port.rvalid || port.rresp !== held_response || port.rdata !== held_data))
          stop($sformatf("read response of %h changed while rready was low", address));
        if (port.rvalid && port.rready) begin
          response = port.rresp;
          data = port.rdata;
          port.read_waiting = 1'b0;
          port.read_taken = 1'b1;
          break;
        end
        held = port.rvalid;
        held_response = port.rresp;
        held_data = port.rdata;
        @(negedge port.clk);
        if (!port.rready)
          port.rready = $urandom_range(99, 0) >= stall_percent;
        cycles++;
        if (cycles > patience)
          stop($sformatf("read of %h accepted but no response after %0d cycles", address, cycles));
      end
      port.reads++;
      read_done = $realtime;
      port.read_busy = 1'b0;
    endtask
  endclass

endpackage
