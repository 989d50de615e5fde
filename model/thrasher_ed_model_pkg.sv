// =============================================================================
// thrasher_ed_model_pkg.sv
// Reference model of lanes, counts and capture
// =============================================================================

package thrasher_ed_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and formats
  // ---------------------------------------------------------------------------

  localparam int          LANES          = 16;
  localparam int          GROUPS         = 4;
  localparam int          FRAME_WORDS    = 256;
  localparam int          MAX_SKEW       = 28;
  localparam int          CAPTURE_DEPTH  = 16;
  localparam int          MARKER_TOLERANCE = 4;
  localparam logic [23:0] SYNC_FIELD     = 24'hB74E1D;
  localparam longint      BIT_COUNT_MAX  = (longint'(1) << 48) - 1;
  localparam longint      ERROR_COUNT_MAX = (longint'(1) << 32) - 1;

  function automatic logic [31:0] marker_word(int lane);
    logic [3:0] number;
    number = lane[3:0];
    return {SYNC_FIELD, number, ~number};
  endfunction

  function automatic int popcount(logic [31:0] value);
    int total;
    total = 0;
    for (int b = 0; b < 32; b++) total += int'(value[b]);
    return total;
  endfunction

  function automatic longint frame_word_of(longint stream_word);
    longint rest;
    rest = stream_word % FRAME_WORDS;
    return rest < 0 ? rest + FRAME_WORDS : rest;
  endfunction

  // Counter rules
  function automatic longint error_count_add(longint count, int step);
    longint sum;
    sum = count + step;
    return sum > ERROR_COUNT_MAX ? ERROR_COUNT_MAX : sum;
  endfunction

  // The bit count saturates one step early, so a step that would cross the top
  // lands exactly on 2^48 - 1 and freezes every count in that cycle.
  function automatic longint bit_count_add(longint bits, output bit saturated);
    saturated = bits > BIT_COUNT_MAX - 512;
    return saturated ? BIT_COUNT_MAX : bits + 512;
  endfunction

  // ---------------------------------------------------------------------------
  // Stored frames of the 16 logical lanes
  // ---------------------------------------------------------------------------

  class pattern_set;
    logic [31:0] word [LANES][FRAME_WORDS];

    function new();
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < FRAME_WORDS; w++)
          word[l][w] = 32'h0;
    endfunction

    // Stream positions (bit index of the sync field's lowest bit) where the
    // circular frame holds the sync field
    function void sync_positions(int lane, ref int positions[$]);
      logic [63:0] pair;
      positions.delete();
      for (int w = 0; w < FRAME_WORDS; w++) begin
        pair = {word[lane][(w + 1) % FRAME_WORDS], word[lane][w]};
        for (int b = 0; b < 32; b++)
          if (pair[b +: 24] == SYNC_FIELD)
            positions.push_back(32 * w + b);
      end
    endfunction

    // Random data, sync field only at the marker
    function void generate_frames();
      int positions[$];
      int word_index;
      for (int l = 0; l < LANES; l++) begin
        word[l][0] = marker_word(l);
        for (int w = 1; w < FRAME_WORDS; w++)
          word[l][w] = $urandom();
        forever begin
          sync_positions(l, positions);
          if (positions.size() == 1 && positions[0] == 8)
            break;
          foreach (positions[i]) begin
            if (positions[i] == 8)
              continue;
            word_index = positions[i] / 32;
            if (word_index == 0)
              word_index = 1;
            word[l][word_index] = $urandom();
          end
        end
      end
    endfunction

    // Copy of a lane's whole marker word at any bit position of its frame
    function void plant_marker_copy(int lane, int word_index, int bit_offset);
      logic [63:0] pair;
      pair = {word[lane][word_index + 1], word[lane][word_index]};
      pair[bit_offset +: 32] = marker_word(lane);
      word[lane][word_index] = pair[31:0];
      word[lane][word_index + 1] = pair[63:32];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Injected errors, per logical lane and stream word
  // ---------------------------------------------------------------------------

  class error_plan;
    real         bit_error_ratio;
    longint      next_error_bit [LANES];
    longint      generated_until [LANES];
    logic [31:0] burst [longint];
    logic [31:0] injected [longint];

    function new();
      bit_error_ratio = 0.0;
      for (int l = 0; l < LANES; l++) begin
        next_error_bit[l] = 0;
        generated_until[l] = -1;
      end
    endfunction

    static function longint key(int lane, longint stream_word);
      return stream_word * LANES + lane;
    endfunction

    function longint error_gap();
      real draw;
      longint gap;
      draw = (real'($urandom_range(32'hFFFF_FFFE, 0)) + 1.0) / 4294967296.0;
      gap = longint'($ceil($ln(draw) / $ln(1.0 - bit_error_ratio)));
      return gap < 1 ? 1 : gap;
    endfunction

    function void set_ratio(real ratio);
      bit_error_ratio = ratio;
      for (int l = 0; l < LANES; l++)
        next_error_bit[l] = ratio > 0.0 ? error_gap() - 1 : 0;
    endfunction

    function void add_burst(int lane, longint stream_word, logic [31:0] mask);
      burst[key(lane, stream_word)] = mask;
    endfunction

    // Masks are drawn in stream order when a word is first sent
    function logic [31:0] mask(int lane, longint stream_word);
      logic [31:0] value;
      longint n;
      if (stream_word < 0)
        return 32'h0;
      while (generated_until[lane] < stream_word) begin
        n = generated_until[lane] + 1;
        value = 32'h0;
        if (bit_error_ratio > 0.0) begin
          while (next_error_bit[lane] < 32) begin
            value[next_error_bit[lane]] = 1'b1;
            next_error_bit[lane] += error_gap();
          end
          next_error_bit[lane] -= 32;
        end
        if (burst.exists(key(lane, n)))
          value ^= burst[key(lane, n)];
        if (value != 32'h0)
          injected[key(lane, n)] = value;
        generated_until[lane] = n;
      end
      return injected.exists(key(lane, stream_word)) ? injected[key(lane, stream_word)] : 32'h0;
    endfunction

    function logic [31:0] sent_mask(int lane, longint stream_word);
      return injected.exists(key(lane, stream_word)) ? injected[key(lane, stream_word)] : 32'h0;
    endfunction

    // Lanes with an errored word at one stream word
    function logic [LANES-1:0] erring_lanes(longint stream_word);
      logic [LANES-1:0] lanes;
      for (int l = 0; l < LANES; l++)
        lanes[l] = injected.exists(key(l, stream_word));
      return lanes;
    endfunction

    // Error bits and errored words of each lane over stream words [first, first + length)
    function void tally(longint first, longint length, ref longint bits[LANES], ref longint words);
      for (int l = 0; l < LANES; l++)
        bits[l] = 0;
      words = 0;
      for (longint n = first; n < first + length; n++)
        for (int l = 0; l < LANES; l++)
          if (injected.exists(key(l, n))) begin
            bits[l] += popcount(injected[key(l, n)]);
            words++;
          end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Deserializer view: lane order, word skew and bit offset
  // ---------------------------------------------------------------------------

  class lane_layout;
    int logical [LANES];
    int skew    [LANES];
    int shift   [LANES];

    function new();
      for (int p = 0; p < LANES; p++) begin
        logical[p] = p;
        skew[p] = 0;
        shift[p] = 0;
      end
    endfunction

    function void shuffle_order();
      int swap;
      int other;
      for (int p = LANES - 1; p > 0; p--) begin
        other = $urandom_range(p, 0);
        swap = logical[p];
        logical[p] = logical[other];
        logical[other] = swap;
      end
    endfunction

    function void randomize_skew(int most);
      for (int p = 0; p < LANES; p++) begin
        skew[p] = $urandom_range(most, 0);
        shift[p] = $urandom_range(31, 0);
      end
    endfunction

    // Locked bit offset that recovers the sent word boundaries
    function int offset(int p);
      return (32 - shift[p]) % 32;
    endfunction

    // Words by which the aligned word lags the lane's word clock count
    function int aligned_lag(int p);
      return skew[p] + (shift[p] == 0 ? 1 : 0);
    endfunction

    function longint aligned_word(int p, longint clock_count);
      return clock_count - aligned_lag(p);
    endfunction

    // Word on the deserializer pins after clock count m, bit 0 sent first
    function logic [31:0] pin_word(pattern_set frames, error_plan errors, int p, longint m);
      longint first;
      logic [63:0] pair;
      int lane;
      lane = logical[p];
      first = m - skew[p];
      pair[31:0]  = frames.word[lane][frame_word_of(first)] ^ errors.mask(lane, first);
      pair[63:32] = frames.word[lane][frame_word_of(first + 1)] ^ errors.mask(lane, first + 1);
      return pair[shift[p] +: 32];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Counts: compared stretches of the stream since the last clear
  // ---------------------------------------------------------------------------

  class count_model;
    longint closed_first [$];
    longint closed_length [$];
    longint open_first;
    bit     open;

    function new();
      open = 0;
      open_first = 0;
    endfunction

    function void clear_all();
      closed_first.delete();
      closed_length.delete();
      open = 0;
    endfunction

    function longint closed_words();
      longint total;
      total = 0;
      foreach (closed_length[i]) total += closed_length[i];
      return total;
    endfunction

    // Comparing started at frame word 0 of this stream word
    function void begin_stretch(longint first);
      open = 1;
      open_first = first;
    endfunction

    // Comparing stopped, with compared words read from the bit count
    function void end_stretch(longint compared_words);
      if (open) begin
        closed_first.push_back(open_first);
        closed_length.push_back(compared_words - closed_words());
      end
      open = 0;
    endfunction

    // A snapshot with clear starts the counts again inside an open stretch.
    // The snapshot holds the words before the clearing cycle, and the word
    // compared in that cycle is discarded with the clear.
    function void clear_at(longint compared_words);
      longint done;
      done = compared_words - closed_words();
      closed_first.delete();
      closed_length.delete();
      if (open)
        open_first += done + 1;
    endfunction

    // Expected error counts for a bit count reading
    function void expected(error_plan errors, longint compared_words, ref longint counts[LANES], ref longint errored_words);
      longint bits [LANES];
      longint words;
      longint open_length;
      for (int l = 0; l < LANES; l++)
        counts[l] = 0;
      errored_words = 0;
      foreach (closed_first[i]) begin
        errors.tally(closed_first[i], closed_length[i], bits, words);
        for (int l = 0; l < LANES; l++)
          counts[l] = error_count_add(counts[l], int'(bits[l]));
        errored_words += words;
      end
      if (open) begin
        open_length = compared_words - closed_words();
        errors.tally(open_first, open_length, bits, words);
        for (int l = 0; l < LANES; l++)
          counts[l] = error_count_add(counts[l], int'(bits[l]));
        errored_words += words;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Capture stream: one beat per errored cycle, lanes in rotating order
  // ---------------------------------------------------------------------------

  class capture_model;
    longint aligned_first;
    bit     have_last;
    int     last_lane;
    longint last_index;
    bit     expect_every_cycle;
    longint beats;

    function new();
      aligned_first = 0;
      have_last = 0;
      last_lane = 0;
      last_index = -1;
      expect_every_cycle = 1;
      beats = 0;
    endfunction

    // A new alignment; the rotation's starting lane is left free
    function void begin_alignment(longint first);
      aligned_first = first;
      have_last = 0;
      last_index = -1;
    endfunction

    static function int rotating_pick(logic [LANES-1:0] lanes, int last);
      int lane;
      for (int step = 1; step <= LANES; step++) begin
        lane = (last + step) % LANES;
        if (lanes[lane])
          return lane;
      end
      return -1;
    endfunction

    // Check one beat; an empty string means it is right
    function string check_beat(error_plan errors, logic [63:0] beat);
      longint index;
      longint n;
      int lane;
      logic [31:0] mask;
      logic [LANES-1:0] lanes;
      int pick;
      index = longint'(beat[63:36]);
      lane = int'(beat[35:32]);
      mask = beat[31:0];
      n = aligned_first + index;
      lanes = errors.erring_lanes(n);
      beats++;
      if (index <= last_index)
        return $sformatf("beat index %0d after index %0d", index, last_index);
      if (expect_every_cycle)
        for (longint skipped = last_index + 1; skipped < index; skipped++)
          if (errors.erring_lanes(aligned_first + skipped) != '0)
            return $sformatf("no beat for errored word index %0d (lanes %h) before index %0d", skipped, errors.erring_lanes(aligned_first + skipped), index);
      if (!lanes[lane])
        return $sformatf("beat index %0d lane %0d mask %h, model has no error there (lanes %h)", index, lane, mask, lanes);
      if (mask != errors.sent_mask(lane, n))
        return $sformatf("beat index %0d lane %0d mask %h, model %h", index, lane, mask, errors.sent_mask(lane, n));
      if (have_last) begin
        pick = rotating_pick(lanes, last_lane);
        if (pick != lane)
          return $sformatf("beat index %0d took lane %0d, rotation after lane %0d gives %0d (lanes %h)", index, lane, last_lane, pick, lanes);
      end
      have_last = 1;
      last_lane = lane;
      last_index = index;
      return "";
    endfunction
  endclass

endpackage
