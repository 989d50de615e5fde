// =============================================================================
// marker_realign.sv
// Alignment unit with port monitors and proof invariants
// =============================================================================

module marker_realign (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,
  input  logic              relock_cmd,
  input  logic [511:0]      lane_word,
  input  logic [15:0]       lane_marker,
  input  logic [15:0]       lane_valid,
  input  logic [15:0]       lane_locked,
  input  logic [3:0]        fifo_error,
  output logic [15:0]       period_fault,
  output logic [15:0]       late_lock,
  output logic [15:0]       stream_gap,
  output logic [15:0]       realign,
  output logic [3:0]        witness,
  output logic [31:0]       control_ok,
  output logic [47:0]       shared_ok,
  output logic [15:0][15:0] lane_ok,
  output logic [15:0][1:0]  logical_ok,
  output logic [15:0][15:0] select_map
);

  logic         group_relock;
  logic         fifo_restart;
  logic [7:0]   pat_addr;
  logic         pat_read;
  logic         cmp_valid;
  logic [511:0] cmp_word;
  logic [27:0]  cmp_index;
  logic         comparing;
  logic         realign_start;
  logic         lane_map_error;
  logic [63:0]  lane_number;
  logic [79:0]  lane_delay;
  logic [15:0]  align_locked;

  marker_lock_path u_lock_path (
    .clk         (clk),
    .port_locked (lane_locked),
    .lane_locked (align_locked)
  );

  deskew_align u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .relock_cmd     (relock_cmd),
    .lane_word      (lane_word),
    .lane_marker    (lane_marker),
    .lane_valid     (lane_valid),
    .lane_locked    (align_locked),
    .fifo_error     (fifo_error),
    .group_relock   (group_relock),
    .fifo_restart   (fifo_restart),
    .pat_addr       (pat_addr),
    .pat_read       (pat_read),
    .cmp_valid      (cmp_valid),
    .cmp_word       (cmp_word),
    .cmp_index      (cmp_index),
    .comparing      (comparing),
    .realign_start  (realign_start),
    .lane_map_error (lane_map_error),
    .lane_number    (lane_number),
    .lane_delay     (lane_delay)
  );

  // ---------------------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------------------
  logic        anchored [16];
  logic [11:0] distance [16];
  logic [15:0] trusted;
  logic [15:0] valid_last;
  logic [15:0] reset_last;
  logic [15:0] restart_last;

  for (genvar p = 0; p < 16; p++) begin : lane
    marker_monitor u_monitor (
      .clk          (clk),
      .rst_n        (rst_n),
      .restart      (fifo_restart),
      .valid        (lane_valid[p]),
      .marker       (lane_marker[p]),
      .locked       (lane_locked[p]),
      .error        (fifo_error[p/4]),
      .anchored     (anchored[p]),
      .distance     (distance[p]),
      .period_fault (period_fault[p]),
      .late_lock    (late_lock[p]),
      .stream_gap   (stream_gap[p])
    );

    assign trusted[p]      = u_monitor.trusted;
    assign valid_last[p]   = u_monitor.valid_last;
    assign reset_last[p]   = u_monitor.reset_last;
    assign restart_last[p] = u_monitor.restart_last;
  end

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------
  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_RESTART = 3'd2;
  localparam logic [2:0] STATE_MEASURE = 3'd3;
  localparam logic [2:0] STATE_COMPARE = 3'd4;

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_QUIET  = 3'd1;
  localparam logic [2:0] PHASE_WINDOW = 3'd2;
  localparam logic [2:0] PHASE_CHECK  = 3'd3;
  localparam logic [2:0] PHASE_DECIDE = 3'd4;
  localparam logic [2:0] PHASE_WAIT   = 3'd5;
  localparam logic [2:0] PHASE_DONE   = 3'd6;

  logic [2:0]   state;
  logic         measuring;
  logic         steady;
  logic         fifo_failed;
  logic [15:0]  valid_q;
  logic [7:0]   read_word;
  logic [3:0]   miss_count [16];
  logic [2:0]   phase;
  logic [8:0]   frame_count;
  logic [8:0]   start_count;
  logic [3:0]   step;
  logic [4:0]   max_delay;
  logic [15:0]  recorded;
  logic         complete;
  logic         read_start;
  logic [4:0]   marker_address [16];
  logic [4:0]   delay [16];
  logic [4:0]   write_pointer [4];
  logic [4:0]   read_address [16];
  logic [3:0]   write_gap;
  logic [15:0]  entry_flag;
  logic [15:0]  marker_entry_flag;
  logic [527:0] read_data;
  logic [15:0]  select [16];
  logic [15:0]  cmp_flag;

  assign state       = u_align.u_control.state;
  assign measuring   = state == STATE_MEASURE;
  assign fifo_failed = u_align.u_control.fifo_failed;
  assign steady      = u_align.u_control.locked_all && !fifo_failed;
  assign valid_q     = u_align.u_control.valid_q;
  assign read_word   = u_align.u_control.read_word;
  assign phase       = u_align.u_correlator.phase;
  assign frame_count = u_align.u_correlator.frame_count;
  assign start_count = u_align.u_correlator.start_count;
  assign step        = u_align.u_correlator.step;
  assign max_delay   = u_align.u_correlator.max_delay;
  assign recorded    = u_align.u_correlator.recorded;
  assign complete    = u_align.u_correlator.complete;
  assign read_start  = u_align.u_correlator.read_start;
  assign write_gap   = u_align.u_buffer.write_gap;
  assign read_data   = u_align.u_buffer.read_data;
  assign cmp_flag    = u_align.u_crossbar.cmp_flag;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      miss_count[p]     = u_align.u_control.miss_count[p];
      marker_address[p] = u_align.u_correlator.marker_address[5*p +: 5];
      delay[p]          = u_align.u_correlator.lane_delay[5*p +: 5];
      read_address[p]   = u_align.u_buffer.read_address[p];
      entry_flag[p]     = u_align.u_buffer.entry_out[p][32];
      select[p]         = u_align.u_crossbar.select[p];
      select_map[p]     = select[p];
    end
    for (int g = 0; g < 4; g++) begin
      write_pointer[g] = u_align.u_buffer.write_pointer[g];
    end
  end

  // Flag of the entry at each lane's marker address
  assign marker_entry_flag[0]  = u_align.u_buffer.u_deskew0.u_macro.mem[marker_address[0]][32];
  assign marker_entry_flag[1]  = u_align.u_buffer.u_deskew1.u_macro.mem[marker_address[1]][32];
  assign marker_entry_flag[2]  = u_align.u_buffer.u_deskew2.u_macro.mem[marker_address[2]][32];
  assign marker_entry_flag[3]  = u_align.u_buffer.u_deskew3.u_macro.mem[marker_address[3]][32];
  assign marker_entry_flag[4]  = u_align.u_buffer.u_deskew4.u_macro.mem[marker_address[4]][32];
  assign marker_entry_flag[5]  = u_align.u_buffer.u_deskew5.u_macro.mem[marker_address[5]][32];
  assign marker_entry_flag[6]  = u_align.u_buffer.u_deskew6.u_macro.mem[marker_address[6]][32];
  assign marker_entry_flag[7]  = u_align.u_buffer.u_deskew7.u_macro.mem[marker_address[7]][32];
  assign marker_entry_flag[8]  = u_align.u_buffer.u_deskew8.u_macro.mem[marker_address[8]][32];
  assign marker_entry_flag[9]  = u_align.u_buffer.u_deskew9.u_macro.mem[marker_address[9]][32];
  assign marker_entry_flag[10] = u_align.u_buffer.u_deskew10.u_macro.mem[marker_address[10]][32];
  assign marker_entry_flag[11] = u_align.u_buffer.u_deskew11.u_macro.mem[marker_address[11]][32];
  assign marker_entry_flag[12] = u_align.u_buffer.u_deskew12.u_macro.mem[marker_address[12]][32];
  assign marker_entry_flag[13] = u_align.u_buffer.u_deskew13.u_macro.mem[marker_address[13]][32];
  assign marker_entry_flag[14] = u_align.u_buffer.u_deskew14.u_macro.mem[marker_address[14]][32];
  assign marker_entry_flag[15] = u_align.u_buffer.u_deskew15.u_macro.mem[marker_address[15]][32];

  // ---------------------------------------------------------------------------
  // The cover condition and its witnesses
  // ---------------------------------------------------------------------------
  logic frame_start;
  logic seventh_miss;
  logic seven_counted;

  assign frame_start = cmp_valid && cmp_index[7:0] == 8'd0;

  always_comb begin
    seventh_miss  = 1'b0;
    seven_counted = 1'b0;
    for (int l = 0; l < 16; l++) begin
      realign[l]    = comparing && miss_count[l][3];
      seventh_miss  = seventh_miss || (frame_start && !cmp_flag[l] && miss_count[l] == 4'd6);
      seven_counted = seven_counted || miss_count[l] == 4'd7;
    end
  end

  assign witness[0] = measuring && phase == PHASE_WINDOW;
  assign witness[1] = comparing;
  assign witness[2] = comparing && seventh_miss;
  assign witness[3] = comparing && seven_counted && !u_align.u_control.locked_all;

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  // Cycles that COMPARE has lasted, up to 3, to place the read pipeline
  logic [1:0] run = 2'd0;

  always_ff @(posedge clk) begin
    if (!comparing) begin
      run <= 2'd0;
    end else if (run != 2'd3) begin
      run <= run + 2'd1;
    end
  end

  // Groups that have delivered a word since MEASURE began. A group that
  // restarts its FIFO late can still be empty when MEASURE begins.
  logic [3:0] group_started = 4'd0;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_started[g] <= (measuring || comparing) && (group_started[g] || lane_valid[4*g]);
    end
  end

  // ---------------------------------------------------------------------------
  // Control invariants
  // ---------------------------------------------------------------------------
  logic no_misses;

  always_comb begin
    no_misses = 1'b1;
    for (int l = 0; l < 16; l++) begin
      no_misses = no_misses && miss_count[l] == '0;
    end
  end

  always_comb begin
    control_ok = '1;

    // Read sequence
    control_ok[0] = u_align.u_control.read_enable == comparing;
    control_ok[1] = !u_align.u_control.pat_read || (comparing && run >= 2'd1 && pat_addr == read_word - 8'd1);
    control_ok[2] = !u_align.u_control.data_valid || (comparing && run >= 2'd2);
    control_ok[3] = !cmp_valid || (comparing && run == 2'd3 && cmp_index[7:0] == read_word - 8'd3);
    control_ok[4] = !comparing || (pat_read == (run >= 2'd1) && u_align.u_control.data_valid == (run >= 2'd2) &&
                                   cmp_valid == (run == 2'd3));
    control_ok[5] = !comparing || run == 2'd3 || read_word == {6'd0, run};
    control_ok[6] = !read_start || !comparing;
    control_ok[7] = !(state == STATE_RESTART || measuring || (comparing && run == 2'd0)) || no_misses;

    // Restart and reset
    control_ok[8]  = !fifo_restart || (state == STATE_RESTART && u_align.u_control.seen_low == '0);
    control_ok[9]  = restart_last == '0 || !(measuring || comparing);
    control_ok[10] = reset_last == '0 || state == STATE_IDLE;

    // Words arrive in every cycle once a group has started, until an error is seen
    for (int g = 0; g < 4; g++) begin
      control_ok[11 + g] = !((measuring || comparing) && group_started[g]) || valid_q[4*g] || fifo_failed;
    end

    // Correlator phases
    control_ok[15] = phase != PHASE_WINDOW || (frame_count >= 9'd1 && frame_count <= 9'd30);
    control_ok[16] = phase != PHASE_CHECK  || frame_count == 9'd31 + {5'd0, step};
    control_ok[17] = phase != PHASE_DECIDE || frame_count == 9'd47;
    control_ok[18] = phase != PHASE_WAIT   || (frame_count >= 9'd48 && frame_count <= start_count);
    control_ok[19] = !(phase == PHASE_WAIT || read_start) || start_count == 9'd255 + {4'd0, max_delay};
    control_ok[20] = !read_start || (phase == PHASE_DONE && frame_count == start_count + 9'd1);
    control_ok[21] = max_delay <= 5'd30;
    control_ok[22] = phase == PHASE_IDLE || phase == PHASE_QUIET || {4'd0, max_delay} < frame_count;
    control_ok[23] = recorded == '0 || phase == PHASE_IDLE || phase == PHASE_WINDOW || phase == PHASE_CHECK ||
                     phase == PHASE_DECIDE;
    control_ok[24] = phase != PHASE_WINDOW || complete;
    control_ok[25] = phase != PHASE_CHECK  || !complete || (recorded | ~((16'd1 << step) - 16'd1)) == 16'hffff;
    control_ok[26] = phase != PHASE_DECIDE || !complete || &recorded;
    control_ok[27] = !(phase == PHASE_WAIT || read_start) || complete;
    control_ok[28] = !comparing || run == 2'd0 || phase == PHASE_IDLE;
    control_ok[29] = !comparing || run != 2'd0 || phase == PHASE_DONE;
    control_ok[30] = !(comparing || read_start) || !u_align.u_correlator.select_write;
  end

  // ---------------------------------------------------------------------------
  // Lane invariants
  // ---------------------------------------------------------------------------
  // Positions count words since the marker recorded in the measurement, and
  // frame word 0 is the word at position 0 of the frame being compared.
  logic        has_record [16];
  logic [11:0] since_record [16];
  logic [4:0]  lead [16];
  logic [7:0]  newest [16];
  logic        frame_written [16];
  logic        frame_pending [16];
  logic        frame_flag [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      has_record[p]    = (recorded[p] && (phase == PHASE_WINDOW || phase == PHASE_CHECK || phase == PHASE_DECIDE)) ||
                         phase == PHASE_WAIT || read_start;
      since_record[p]  = {3'd0, frame_count} - 12'd1 - {7'd0, delay[p]};
      lead[p]          = 5'd1 + max_delay - delay[p];
      newest[p]        = read_word + {3'd0, lead[p]} - 8'd1;
      frame_written[p] = newest[p] < {3'd0, lead[p]};
      frame_pending[p] = newest[p] < {3'd0, lead[p]} + 8'd3;
      frame_flag[p]    = distance[p] < 12'd256;

      // Shared by every lane task
      shared_ok[p]      = select[p] != 16'd0 && (select[p] & (select[p] - 16'd1)) == 16'd0;
      shared_ok[16 + p] = reset_last[p] || valid_last[p] == valid_q[p];
      shared_ok[32 + p] = !((state == STATE_RESTART && !fifo_restart) || measuring || comparing) ||
                          !u_align.u_control.locked_all || trusted[p];

      lane_ok[p] = '1;

      // Monitor
      lane_ok[p][0] = !anchored[p] || distance[p] <= 12'd2047;
      lane_ok[p][1] = !anchored[p] || trusted[p];

      // Measurement
      lane_ok[p][2] = !has_record[p] || delay[p] <= max_delay;
      lane_ok[p][3] = !(has_record[p] && (measuring || comparing)) || group_started[p/4];
      lane_ok[p][4] = !(measuring && steady && has_record[p]) ||
                      (anchored[p] && distance[p][7:0] == since_record[p][7:0] && distance[p] <= since_record[p]);
      lane_ok[p][5] = !(measuring && steady && has_record[p]) ||
                      write_pointer[p/4] - marker_address[p] == 5'(since_record[p] + 12'd1);
      lane_ok[p][6] = !(measuring && steady && has_record[p] && since_record[p] >= 12'd256) ||
                      marker_entry_flag[p] == frame_flag[p];

      // Comparison
      lane_ok[p][7]  = !comparing || read_address[p] == marker_address[p] + read_word[4:0];
      lane_ok[p][8]  = !comparing || write_gap[p/4] || fifo_failed || write_pointer[p/4] - read_address[p] == lead[p];
      lane_ok[p][9]  = !comparing || (delay[p] <= max_delay && group_started[p/4]);
      lane_ok[p][10] = !comparing || !write_gap[p/4] || fifo_failed;
      lane_ok[p][11] = !(comparing && steady) || (anchored[p] && distance[p][7:0] == newest[p]);
      lane_ok[p][12] = !(comparing && steady && frame_written[p]) || marker_entry_flag[p] == frame_flag[p];
      lane_ok[p][13] = !(comparing && steady && read_word == 8'd1) || entry_flag[p] == frame_flag[p];
      lane_ok[p][14] = !(comparing && steady && read_word == 8'd2) || read_data[33*p + 32] == frame_flag[p];
    end
  end

  // Each logical lane against the physical lane that its select names. The
  // first bit is the cover condition itself.
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logical_ok[l]    = '1;
      logical_ok[l][0] = !realign[l];
      for (int p = 0; p < 16; p++) begin
        if (select[l][p] && comparing && steady) begin
          if (read_word == 8'd3 && cmp_flag[l] != frame_flag[p]) begin
            logical_ok[l][1] = 1'b0;
          end else if (frame_pending[p] && !frame_flag[p]) begin
            logical_ok[l][1] = {4'd0, miss_count[l]} + 8'd1 <= {4'd0, distance[p][11:8]};
          end else if (!frame_pending[p]) begin
            logical_ok[l][1] = {4'd0, miss_count[l]} <= {4'd0, distance[p][11:8]};
          end
        end
      end
    end
  end

endmodule
