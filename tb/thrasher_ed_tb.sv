// =============================================================================
// thrasher_ed_tb.sv
// Self-checking top-level testbench of Thrasher-ED
// =============================================================================

module thrasher_ed_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import thrasher_ed_model_pkg::*;
  import thrasher_ed_tb_pkg::*;

  thrasher_ed_tb_if bus ();
  axi_lite_if       axi (.clk(bus.axi_clk_out));
  thrasher_ed_runs  runs;

  // The test clock and mode stay out of the bench interface. Verilator
  // re-evaluates every clock mux that a virtual interface member feeds,
  // which slows each run about threefold and can leave time 0 unsettled.
  logic scan_clk  = 1'b0;
  logic scan_mode = 1'b0;

  thrasher_ed dut (
    .clk_a       (bus.clk_a),
    .clk_b       (bus.clk_b),
    .core_rst_n  (bus.core_rst_n),
    .grp0_clk    (bus.grp_clk[0]),
    .grp0_rst_n  (bus.grp_rst_n[0]),
    .grp0_data   (bus.grp_data[0]),
    .grp1_clk    (bus.grp_clk[1]),
    .grp1_rst_n  (bus.grp_rst_n[1]),
    .grp1_data   (bus.grp_data[1]),
    .grp2_clk    (bus.grp_clk[2]),
    .grp2_rst_n  (bus.grp_rst_n[2]),
    .grp2_data   (bus.grp_data[2]),
    .grp3_clk    (bus.grp_clk[3]),
    .grp3_rst_n  (bus.grp_rst_n[3]),
    .grp3_data   (bus.grp_data[3]),
    .cap_data    (bus.cap_data),
    .cap_valid   (bus.cap_valid),
    .cap_ready   (bus.cap_ready),
    .axi_clk_out (bus.axi_clk_out),
    .axi_rst_n   (axi.rst_n),
    .axi_awaddr  (axi.awaddr),
    .axi_awvalid (axi.awvalid),
    .axi_awready (axi.awready),
    .axi_wdata   (axi.wdata),
    .axi_wstrb   (axi.wstrb),
    .axi_wvalid  (axi.wvalid),
    .axi_wready  (axi.wready),
    .axi_bresp   (axi.bresp),
    .axi_bvalid  (axi.bvalid),
    .axi_bready  (axi.bready),
    .axi_araddr  (axi.araddr),
    .axi_arvalid (axi.arvalid),
    .axi_arready (axi.arready),
    .axi_rdata   (axi.rdata),
    .axi_rresp   (axi.rresp),
    .axi_rvalid  (axi.rvalid),
    .axi_rready  (axi.rready),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (bus.scan_en),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #(WATCHDOG_NS);
    runs.fail("watchdog: the run did not finish");
  end

  // ---------------------------------------------------------------------------
  // Design assertions
  // ---------------------------------------------------------------------------
  // Gate-level runs start every register at a random value, and a reset
  // synchronizer passes the reset only after two edges, so the design's
  // assertions and the clock phase checks are judged once the resets have
  // acted.
  bit resets_acted = 1'b0;

  initial begin
    $assertoff(0, dut);
    wait (bus.clocks_running);
    #(thrasher_ed_tb_pkg::CORE_RESET_NS);
    $asserton(0, dut);
    resets_acted = 1'b1;
  end

  // A group word clock starts only when its group is released, and its reset
  // synchronizer keeps its random start value over the first two edges, so
  // the assertions are held off again until every group clock has had them.
  initial begin
    wait (resets_acted);
    for (int g = 0; g < GROUPS; g++)
      wait (bus.group_running[g]);
    $assertoff(0, dut);
    for (int g = 0; g < GROUPS; g++)
      repeat (2) @(negedge bus.grp_clk[g]);
    $asserton(0, dut);
  end

  // ---------------------------------------------------------------------------
  // PLL clocks
  // ---------------------------------------------------------------------------

  task automatic run_clock_a();
    real edge_time;
    edge_time = bus.clk_a_start;
    forever begin
      #(edge_time - $realtime);
      bus.clk_a = 1'b1;
      edge_time += bus.period_a / 2.0;
      #(edge_time - $realtime);
      bus.clk_a = 1'b0;
      edge_time += bus.period_a / 2.0;
    end
  endtask

  task automatic run_clock_b();
    real edge_time;
    edge_time = bus.clk_b_start;
    forever begin
      #(edge_time - $realtime);
      bus.clk_b = 1'b1;
      edge_time += CLK_B_NS / 2.0;
      #(edge_time - $realtime);
      bus.clk_b = 1'b0;
      edge_time += CLK_B_NS / 2.0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Group word clocks
  // ---------------------------------------------------------------------------

  function automatic real group_period(int g);
    return (bus.group_slow[g] ? CLK_B_NS : bus.period_a) * (1.0 + bus.group_ppm[g] * 1.0e-6);
  endfunction

  // In aperture mode the group's rising edge falls within 2 ps of a clk_a
  // rising edge, on a side drawn afresh each cycle, which stands in for a
  // synchronizer flop that resolves either way.
  // A skipped rising edge keeps the clock low for a whole period, so the
  // deserializer's stream pauses and the clock keeps its phase.
  task automatic run_group_clock(int g);
    real edge_time;
    real cycle;
    longint a_edge;
    while (!bus.group_running[g])
      #(1.0);
    edge_time = bus.clk_a_start + $ceil(($realtime - bus.clk_a_start) / bus.period_a) * bus.period_a + bus.group_start[g];
    forever begin
      cycle = bus.group_aperture[g] ? bus.period_a : group_period(g);
      if (bus.group_aperture[g]) begin
        a_edge = longint'($ceil(($realtime - bus.clk_a_start) / bus.period_a));
        if (bus.clk_a_start + a_edge * bus.period_a - 0.002 <= $realtime)
          a_edge++;
        edge_time = bus.clk_a_start + a_edge * bus.period_a + (($urandom_range(1, 0) == 1) ? 0.002 : -0.002);
      end
      if (edge_time < $realtime)
        edge_time = $realtime;
      #(edge_time - $realtime);
      if (bus.group_skip[g] > 0)
        bus.group_skip[g]--;
      else
        bus.grp_clk[g] = 1'b1;
      edge_time += cycle / 2.0;
      #(edge_time - $realtime);
      bus.grp_clk[g] = 1'b0;
      edge_time += cycle / 2.0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Deserializer
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : deserializer
    logic [127:0] next_data = '0;
    logic [31:0]  word = '0;
    int           p = 0;
    longint       n = 0;

    always @(posedge bus.grp_clk[g]) begin
      bus.group_count[g]++;
      for (int l = 0; l < 4; l++) begin
        p = 4 * g + l;
        if (bus.grp_rst_n[g]) begin
          word = bus.layout.pin_word(bus.frames, bus.errors, p, bus.group_count[g]);
          for (int b = 0; b < 32; b++)
            next_data[4 * b + l] = word[b];
        end
        n = bus.layout.aligned_word(p, bus.group_count[g]);
        bus.aligned_now[p] = n;
        if (frame_word_of(n) == 0)
          bus.marker_time[p][(n / FRAME_WORDS) % 4] = $realtime;
      end
      #(bus.group_launch[g]);
      bus.grp_data[g] = next_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Test clocking
  // ---------------------------------------------------------------------------

  // scan_mode rises before scan_clk starts and falls after it has stopped,
  // because the test muxes need a static select while any clock runs
  initial begin
    wait (bus.test_clocking);
    scan_mode = 1'b1;
    while (bus.test_clocking) begin
      #(SCAN_CLK_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_CLK_NS / 2.0);
      scan_clk = 1'b0;
    end
    #(SCAN_CLK_NS);
    scan_mode = 1'b0;
  end

  // Deserializer words launched from scan_clk
  longint       scan_count = 0;
  logic [31:0]  scan_word = '0;
  logic [127:0] scan_data [GROUPS] = '{default: '0};

  always @(posedge scan_clk) begin
    scan_count++;
    for (int p = 0; p < LANES; p++) begin
      scan_word = bus.layout.pin_word(bus.frames, bus.errors, p, scan_count);
      for (int b = 0; b < 32; b++)
        scan_data[p / 4][4 * b + p % 4] = scan_word[b];
    end
    #(SCAN_LAUNCH_NS);
    for (int g = 0; g < GROUPS; g++)
      bus.grp_data[g] = scan_data[g];
  end

  // ---------------------------------------------------------------------------
  // Phases of core_clk seen on axi_clk_out
  // ---------------------------------------------------------------------------
  always @(posedge bus.axi_clk_out) begin
    if (resets_acted && bus.axi_fall >= 0.0) begin
      if ($realtime - bus.axi_fall < bus.shortest_low)
        bus.shortest_low = $realtime - bus.axi_fall;
      if ($realtime - bus.axi_fall < SHORTEST_PHASE_NS)
        runs.fail($sformatf("axi_clk_out low for %0.4f ns, under %0.3f ns", $realtime - bus.axi_fall, SHORTEST_PHASE_NS));
    end
    bus.axi_rise = $realtime;
    bus.axi_rises++;
    bus.axi_reset_rises = axi.rst_n ? 0 : bus.axi_reset_rises + 1;
    bus.core_reset_rises = bus.core_rst_n ? 0 : bus.core_reset_rises + 1;
  end

  always @(negedge bus.axi_clk_out) begin
    if (resets_acted && bus.axi_rise >= 0.0) begin
      if ($realtime - bus.axi_rise < bus.shortest_high)
        bus.shortest_high = $realtime - bus.axi_rise;
      if ($realtime - bus.axi_rise < SHORTEST_PHASE_NS)
        runs.fail($sformatf("axi_clk_out high for %0.4f ns, under %0.3f ns", $realtime - bus.axi_rise, SHORTEST_PHASE_NS));
    end
    bus.axi_fall = $realtime;
  end

  // The forwarded clock runs through every reset, so a gap means a dead core clock
  initial begin
    longint seen;
    wait (bus.clocks_running);
    #(200.0);
    forever begin
      seen = bus.axi_rises;
      #(500.0);
      if (bus.axi_rises == seen)
        runs.fail("axi_clk_out stopped for 500 ns");
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on axi_clk_out
  // ---------------------------------------------------------------------------


  // Responses only for accesses that were accepted, and ready low in reset
  always @(negedge bus.axi_clk_out) begin
    #(2.0 * SETTLE_NS);
    if (axi.rst_n && axi.bvalid && !axi.write_waiting && !axi.write_taken)
      runs.fail("bvalid with no write outstanding");
    if (axi.rst_n && axi.rvalid && !axi.read_waiting && !axi.read_taken)
      runs.fail("rvalid with no read outstanding");
    axi.write_taken = 1'b0;
    axi.read_taken = 1'b0;
    if (bus.axi_reset_rises >= 3 && (axi.awready || axi.wready || axi.arready || axi.bvalid || axi.rvalid))
      runs.fail("AXI ready or response high while axi_rst_n is held low");
    if (bus.core_reset_rises > RESET_ENTRY_CYCLES / 2 && (axi.awready || axi.wready || axi.arready))
      runs.fail("AXI ready high while core_rst_n is held low");
  end

  // ---------------------------------------------------------------------------
  // Capture sink on the core clock's source
  // ---------------------------------------------------------------------------
  task automatic sink_step();
    logic        valid;
    logic [63:0] data;
    bit          ready;
    valid = bus.cap_valid;
    data = bus.cap_data;
    bus.core_reset_cycles = bus.core_rst_n ? 0 : bus.core_reset_cycles + 1;
    if (bus.core_reset_cycles > RESET_ENTRY_CYCLES && valid !== 1'b0)
      runs.fail($sformatf("cap_valid high %0d core cycles into a core reset", bus.core_reset_cycles));
    if (bus.capture_quiet_from >= 0.0 && $realtime > bus.capture_quiet_from && $realtime < bus.capture_quiet_until && valid !== 1'b0)
      runs.fail("cap_valid high after a rate write, before the block could compare again");
    if ($realtime > bus.capture_unsettled_until && bus.sink_previous_valid && !bus.sink_previous_ready
        && (valid !== 1'b1 || data !== bus.sink_previous_data))
      runs.fail($sformatf("capture beat %h changed while held by cap_ready low", bus.sink_previous_data));
    // Nothing is taken before the core reset has acted, because a gate-level
    // run can start with cap_valid high.
    ready = ($urandom_range(99, 0) < bus.ready_percent) && resets_acted;
    bus.cap_ready = ready;
    if (valid === 1'b1 && ready) begin
      bus.beats_total++;
      if (bus.capture_known)
        runs.check_beat(data);
      else
        bus.beat_queue.push_back(data);
    end
    bus.sink_previous_valid = valid === 1'b1 && resets_acted;
    bus.sink_previous_ready = ready;
    bus.sink_previous_data = data;
  endtask

  always @(negedge bus.clk_a) if (!bus.sink_slow && bus.clocks_running) sink_step();
  always @(negedge bus.clk_b) if (bus.sink_slow && bus.clocks_running) sink_step();

  // Registered core outputs cannot change twice within one core period
  always @(bus.cap_valid or bus.cap_data) begin
    if (bus.clocks_running && bus.core_rst_n) begin
      if (bus.last_output_change >= 0.0 && $realtime - bus.last_output_change < bus.shortest_output_gap)
        bus.shortest_output_gap = $realtime - bus.last_output_change;
      if (bus.last_output_change >= 0.0 && $realtime - bus.last_output_change < 2.0 * SHORTEST_PHASE_NS)
        runs.fail($sformatf("capture outputs changed twice within %0.4f ns", $realtime - bus.last_output_change));
      bus.last_output_change = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", bus.test_name))
      bus.test_name = "";
    if (!$value$plusargs("period_ns=%f", bus.period_a))
      bus.period_a = 0.88888;
    runs = new(bus, axi);
    runs.run(bus.test_name);
    runs.note($sformatf("%0d writes, %0d reads, %0d beats, shortest axi_clk_out high %0.4f ns and low %0.4f ns, shortest capture output change %0.4f ns",
                        axi.writes, axi.reads, bus.beats_total, bus.shortest_high, bus.shortest_low, bus.shortest_output_gap));
    if (!bus.failed && !axi.failed)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (bus.clocks_running);
    fork
      run_clock_a();
      run_clock_b();
    join_none
    for (int g = 0; g < GROUPS; g++)
      fork
        automatic int k = g;
        run_group_clock(k);
      join_none
  end

endmodule
