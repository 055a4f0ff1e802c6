// Three-tap actuator reference for the testbench

package dpd_ref_pkg;

  localparam int PATHS = 4;
  localparam int MAX_TAPS = 3;
  localparam int STEPS = 12;
  localparam int INV_GAIN = 2487;

  localparam bit [3:0] OP_THR_WRITE = 4'd1;
  localparam bit [3:0] OP_THR_READ = 4'd2;
  localparam bit [3:0] OP_COEF_WRITE = 4'd3;
  localparam bit [3:0] OP_COEF_READ = 4'd4;
  localparam bit [3:0] OP_BURST = 4'd5;

  // Full coefficient set and burst packing
  localparam int SRAMS = 12;
  localparam int WORDS = 3072;
  localparam int WORD_BITS = 48;
  localparam int HEADER_BITS = 96;
  localparam int PAYLOAD_BITS = 127;

  // Edges from a clipped sample to the first threshold read that reports it
  localparam int CLIP_REPORT_DELAY = 8;

  // A coefficient word is kept by rst_n when the beat that completes it was
  // sampled at edge f - 12 or earlier, f being the first edge that samples rst_n low
  localparam int KEEP_EDGES = 12;

  typedef struct packed {
    bit valid;
    bit known;
    int mag;
    int cosine;
    int sine;
    int own_seg;
    int sib_seg;
  } entry_t;

  // Output of one slot; only the bits set in mask are compared, so a readback header
  // is judged even when its data are unknown
  typedef struct packed {
    bit check;
    bit valid;
    bit is_config;
    bit [127:0] data;
    bit [127:0] mask;
  } expect_t;

  typedef struct packed {
    int slot;
    int path;
    int tap;
    int address;
    bit [47:0] word;
    bit known;
  } undo_t;

  // Build configuration headers
  function automatic bit [127:0] thr_write_beat(int path, int index, int value);
    return {OP_THR_WRITE, path[1:0], 1'b0, 17'd0, 4'd0, index[3:0], 84'd0, value[11:0]};
  endfunction

  function automatic bit [127:0] thr_read_beat(int path, int index);
    return {OP_THR_READ, path[1:0], 1'b0, 17'd0, 4'd0, index[3:0], 96'd0};
  endfunction

  function automatic bit [127:0] coef_write_beat(int path, int pair, int address, bit [47:0] low_word,
                                                 bit [47:0] high_word);
    return {OP_COEF_WRITE, path[1:0], pair[0], 17'd0, address[7:0], high_word, low_word};
  endfunction

  function automatic bit [127:0] coef_read_beat(int path, int pair, int address);
    return {OP_COEF_READ, path[1:0], pair[0], 17'd0, address[7:0], 96'd0};
  endfunction

  function automatic bit [127:0] burst_header(int first, int count, bit [47:0] word0, bit [47:0] word1);
    return {OP_BURST, 4'd0, count[11:0], first[11:0], word1, word0};
  endfunction

  // Place word k in its SRAM: the path changes fastest, then the tap
  function automatic int word_path(int k);
    return k % PATHS;
  endfunction

  function automatic int word_tap(int k);
    return (k % SRAMS) / PATHS;
  endfunction

  function automatic int word_address(int k);
    return k / SRAMS;
  endfunction

  function automatic int word_number(int path, int tap, int address);
    return SRAMS * address + PATHS * tap + path;
  endfunction

  // Beats of a burst of count words, header included
  function automatic int burst_beats(int count);
    if (count <= 2) return 1;
    return 1 + (WORD_BITS * count - HEADER_BITS + PAYLOAD_BITS - 1) / PAYLOAD_BITS;
  endfunction

  // Beat of the burst (0 for the header) that completes its word i
  function automatic int completing_beat(int i);
    int last_bit;
    last_bit = WORD_BITS * i + WORD_BITS - 1;
    if (last_bit < HEADER_BITS) return 0;
    return 1 + (last_bit - HEADER_BITS) / PAYLOAD_BITS;
  endfunction

  // Pack words into a header and payload beats; bits past the last word are random.
  // The header carries count and first as given, so a malformed header can be built too.
  function automatic void pack_burst(int first, int count, ref bit [47:0] words[$], ref bit [127:0] beats[$]);
    bit [127:0] beat;
    bit [127:0] header;
    int stream_bit;
    int index;
    int total;

    beats.delete();
    header = burst_header(first, count, '0, '0);
    beat = {$urandom(), $urandom(), $urandom(), $urandom()};
    beat[127:96] = header[127:96];
    for (int b = 0; b < HEADER_BITS; b++) begin
      index = b / WORD_BITS;
      if (index < words.size()) beat[b] = words[index][b % WORD_BITS];
    end
    beats.push_back(beat);

    total = burst_beats(words.size());
    for (int p = 1; p < total; p++) begin
      beat = {$urandom(), $urandom(), $urandom(), $urandom()};
      beat[127] = 1'b1;
      for (int b = 0; b < PAYLOAD_BITS; b++) begin
        stream_bit = HEADER_BITS + PAYLOAD_BITS * (p - 1) + b;
        index = stream_bit / WORD_BITS;
        if (index < words.size()) beat[b] = words[index][stream_bit % WORD_BITS];
      end
      beats.push_back(beat);
    end
  endfunction

  // Clamp symmetrically, so the output never carries -32768
  localparam int OUT_MAX = 32767;
  localparam int OUT_MIN = -32767;

  function automatic int sat16(longint value);
    if (value > OUT_MAX) return OUT_MAX;
    if (value < OUT_MIN) return OUT_MIN;
    return int'(value);
  endfunction

  function automatic int field12(bit [47:0] word, int lsb);
    bit [11:0] bits;
    bits = word[lsb +: 12];
    return int'(signed'(bits));
  endfunction

  // Vectoring and rotation CORDIC
  function automatic void cordic(int in_i, int in_q, output int mag, output int cosine, output int sine);
    bit fold;
    longint x;
    longint y;
    longint x_next;
    longint u;
    longint v;
    longint u_next;
    longint scaled;
    bit [STEPS-1:0] direction;

    fold = (in_i < 0);
    x = 4 * (fold ? -longint'(in_i) : longint'(in_i));
    y = 4 * (fold ? -longint'(in_q) : longint'(in_q));
    for (int i = 0; i < STEPS; i++) begin
      direction[i] = (y >= 0);
      if (direction[i]) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
      end
      x = x_next;
    end
    scaled = (x * INV_GAIN + (longint'(1) << 17)) >>> 18;
    mag = (scaled > 4095) ? 4095 : int'(scaled);

    u = INV_GAIN;
    v = 0;
    for (int i = 0; i < STEPS; i++) begin
      if (direction[i]) begin
        u_next = u - (v >>> i);
        v = v + (u >>> i);
      end else begin
        u_next = u + (v >>> i);
        v = v - (u >>> i);
      end
      u = u_next;
    end
    u = (u + 2) >>> 2;
    v = (v + 2) >>> 2;
    cosine = int'(fold ? -u : u);
    sine = int'(fold ? -v : v);
  endfunction

  // Configuration state, burst state and tap history of the four paths
  class dpd_ref;
    int taps;
    bit [11:0] threshold[PATHS][15];
    bit threshold_known[PATHS][15];
    bit [47:0] coef[PATHS][MAX_TAPS][256];
    bit coef_known[PATHS][MAX_TAPS][256];
    entry_t history[PATHS][MAX_TAPS];

    // Sums of the last sample slot before the clamp, and clamp counts
    longint scaled[PATHS][2];
    int clamped_high;
    int clamped_low;

    // Status flags: slots of clips not yet reported, of samples whose clip is unknown,
    // and the malformed-beat flag
    int slot;
    int clip_slots[PATHS][$];
    int unknown_slots[PATHS][$];
    bit malformed_seen;

    // Running burst: next word, words left, and the bits of the partial word
    bit burst_on;
    int burst_first;
    int burst_count;
    int burst_next;
    int burst_left;
    bit [47:0] burst_partial;
    int burst_fill;

    // Events of the last step, and totals
    bit burst_started;
    bit burst_completed;
    bit burst_ended_early;
    int burst_words;
    int early_ends;
    int stray_payloads;
    int bursts_done;
    int words_dropped;

    // Coefficient writes of the last edges, undone by rst_n
    undo_t journal[$];

    function new(int taps_built);
      taps = taps_built;
      clamped_high = 0;
      clamped_low = 0;
      slot = 0;
      burst_on = 0;
      burst_words = 0;
      early_ends = 0;
      stray_payloads = 0;
      bursts_done = 0;
      words_dropped = 0;
      forget();
      clear_history();
      clear_flags();
    endfunction

    function void clear_flags();
      foreach (clip_slots[p]) clip_slots[p].delete();
      foreach (unknown_slots[p]) unknown_slots[p].delete();
      malformed_seen = 0;
    endfunction

    // Take the clip flag for a threshold read in this slot, which reports clips at least
    // CLIP_REPORT_DELAY slots old; known is 0 when a reported sample's clip is unknown
    function bit take_clip(int path, output bit known);
      bit flag;
      flag = 0;
      known = 1;
      while (clip_slots[path].size() > 0 && clip_slots[path][0] <= slot - CLIP_REPORT_DELAY) begin
        flag = 1;
        clip_slots[path].delete(0);
      end
      while (unknown_slots[path].size() > 0 && unknown_slots[path][0] <= slot - CLIP_REPORT_DELAY) begin
        known = 0;
        unknown_slots[path].delete(0);
      end
      if (flag) known = 1;
      return flag;
    endfunction

    function void forget();
      foreach (threshold_known[p, k]) threshold_known[p][k] = 0;
      foreach (coef_known[p, t, a]) coef_known[p][t][a] = 0;
    endfunction

    function void clear_history();
      foreach (history[p, m]) history[p][m] = '0;
    endfunction

    function bit thresholds_known(int path);
      for (int k = 0; k < 15; k++)
        if (!threshold_known[path][k]) return 0;
      return 1;
    endfunction

    function int segment(int path, int mag);
      int count;
      count = 0;
      for (int k = 0; k < 15; k++)
        if (mag >= int'(threshold[path][k])) count++;
      return count;
    endfunction

    function bit word_known(int k);
      return coef_known[word_path(k)][word_tap(k)][word_address(k)];
    endfunction

    function bit [47:0] word(int k);
      return coef[word_path(k)][word_tap(k)][word_address(k)];
    endfunction

    // Judge a header, that is a configuration beat with bit 127 clear
    function bit malformed(bit [127:0] data);
      bit [3:0] op;
      int first;
      int count;
      op = data[127:124];
      if (op == OP_BURST) begin
        if (taps != MAX_TAPS) return 1;
        count = data[119:108];
        first = data[107:96];
        return count == 0 || first + count > WORDS;
      end
      if (op < OP_THR_WRITE || op > OP_COEF_READ) return 1;
      if ((op == OP_THR_WRITE || op == OP_THR_READ) && data[99:96] == 4'd15) return 1;
      if ((op == OP_COEF_WRITE || op == OP_COEF_READ) && 2 * int'(data[121]) >= taps) return 1;
      return 0;
    endfunction

    function bit is_read(bit [127:0] data);
      return !data[127] && !malformed(data) && (data[127:124] == OP_THR_READ || data[127:124] == OP_COEF_READ);
    endfunction

    // Mark a threshold write in flight at rst_n as unknown; the interface leaves its outcome free
    function void forget_threshold(bit [127:0] data);
      if (data[127] || malformed(data) || data[127:124] != OP_THR_WRITE) return;
      threshold_known[data[123:122]][data[99:96]] = 0;
    endfunction

    function bit is_threshold_write(bit valid, bit is_config, bit [127:0] data);
      return valid && is_config && !data[127] && !malformed(data) && data[127:124] == OP_THR_WRITE;
    endfunction

    // Write one word and note the old one for the reset window
    function void write_word(int path, int tap, int address, bit [47:0] value);
      journal.push_back('{slot: slot, path: path, tap: tap, address: address, word: coef[path][tap][address],
                          known: coef_known[path][tap][address]});
      coef[path][tap][address] = value;
      coef_known[path][tap][address] = 1;
      while (journal.size() > 0 && journal[0].slot < slot - 2 * KEEP_EDGES) journal.delete(0);
    endfunction

    function void write_burst_word(bit [47:0] value);
      write_word(word_path(burst_next), word_tap(burst_next), word_address(burst_next), value);
      burst_next++;
      burst_left--;
      burst_words++;
    endfunction

    // rst_n first sampled low at edge fall_slot: undo the words of the last 11 beats,
    // end the burst, empty the history and clear both flags
    function void reset(int fall_slot);
      for (int i = journal.size() - 1; i >= 0; i--) begin
        if (journal[i].slot >= fall_slot - (KEEP_EDGES - 1)) begin
          coef[journal[i].path][journal[i].tap][journal[i].address] = journal[i].word;
          coef_known[journal[i].path][journal[i].tap][journal[i].address] = journal[i].known;
          words_dropped++;
        end
      end
      journal.delete();
      burst_on = 0;
      clear_history();
      clear_flags();
    endfunction

    function void start_burst(bit [127:0] data);
      burst_count = data[119:108];
      burst_first = data[107:96];
      burst_next = burst_first;
      burst_left = burst_count;
      burst_fill = 0;
      burst_started = 1;
      write_burst_word(data[47:0]);
      if (burst_left > 0) write_burst_word(data[95:48]);
      burst_on = burst_left > 0;
      if (!burst_on) begin
        burst_completed = 1;
        bursts_done++;
      end
    endfunction

    function void take_payload(bit [127:0] data);
      for (int b = 0; b < PAYLOAD_BITS && burst_left > 0; b++) begin
        burst_partial[burst_fill] = data[b];
        burst_fill++;
        if (burst_fill == WORD_BITS) begin
          write_burst_word(burst_partial);
          burst_fill = 0;
        end
      end
      if (burst_left == 0) begin
        burst_on = 0;
        burst_completed = 1;
        bursts_done++;
      end
    endfunction

    // A sample or a header before the last word: the partial word is dropped
    function void end_burst_early();
      burst_on = 0;
      burst_ended_early = 1;
      malformed_seen = 1;
      early_ends++;
    endfunction

    // Take one slot in stream order and give its output
    function expect_t step(bit valid, bit is_config, bit [127:0] data);
      expect_t result;
      entry_t current[PATHS];
      entry_t entry;
      bit [3:0] op;
      int path;
      int tap;
      int address;
      longint sum_i;
      longint sum_q;
      longint part_i;
      longint part_q;
      bit [47:0] word;
      bit [15:0] lane_i;
      bit [15:0] lane_q;
      bit path_known;
      bit clip;
      bit clip_known;
      bit [31:0] header;

      result = '0;
      result.check = 1;
      result.mask = '1;
      foreach (current[p]) current[p] = '0;
      burst_started = 0;
      burst_completed = 0;
      burst_ended_early = 0;

      // Payload beats belong to a running burst or are malformed
      if (valid && is_config && data[127]) begin
        if (burst_on) take_payload(data);
        else begin
          malformed_seen = 1;
          stray_payloads++;
        end
      end else if (valid && burst_on) end_burst_early();

      if (valid && is_config && !data[127] && malformed(data)) malformed_seen = 1;

      if (valid && is_config && !data[127] && !malformed(data)) begin
        op = data[127:124];
        path = data[123:122];

        // A read returns the malformed-beat flag in header bit 24 and clears it
        header = data[127:96];
        if (op == OP_THR_READ || op == OP_COEF_READ) begin
          header[24] = malformed_seen;
          malformed_seen = 0;
        end

        case (op)
          OP_THR_WRITE: begin
            threshold[path][data[99:96]] = data[11:0];
            threshold_known[path][data[99:96]] = 1;
          end
          OP_THR_READ: begin
            clip = take_clip(path, clip_known);
            result.valid = 1;
            result.is_config = 1;
            result.data = {header, 83'd0, clip, threshold[path][data[99:96]]};
            if (!threshold_known[path][data[99:96]]) result.mask[11:0] = '0;
            if (!clip_known) result.mask[12] = 1'b0;
          end
          OP_COEF_WRITE: begin
            for (int half = 0; half < 2; half++) begin
              tap = 2 * int'(data[121]) + half;
              if (tap < taps) write_word(path, tap, data[103:96], data[48*half +: 48]);
            end
          end
          OP_COEF_READ: begin
            result.valid = 1;
            result.is_config = 1;
            result.data[127:96] = header;
            for (int half = 0; half < 2; half++) begin
              tap = 2 * int'(data[121]) + half;
              if (tap < taps) begin
                result.data[48*half +: 48] = coef[path][tap][data[103:96]];
                if (!coef_known[path][tap][data[103:96]]) result.mask[48*half +: 48] = '0;
              end
            end
          end
          default: start_burst(data);
        endcase
      end

      // Compute the slot's history entries
      if (valid && !is_config) begin
        for (int p = 0; p < PATHS; p++) begin
          current[p].valid = 1;
          cordic(int'(signed'(data[32*p +: 16])), int'(signed'(data[32*p+16 +: 16])),
                 current[p].mag, current[p].cosine, current[p].sine);
          current[p].own_seg = segment(p, current[p].mag);
        end
        for (int p = 0; p < PATHS; p++) begin
          current[p].sib_seg = current[p ^ 1].own_seg;
          current[p].known = thresholds_known(p) && thresholds_known(p ^ 1);
        end

        result.valid = 1;
        for (int p = 0; p < PATHS; p++) begin
          sum_i = 0;
          sum_q = 0;
          path_known = 1;
          for (int m = 0; m < taps; m++) begin
            entry = (m == 0) ? current[p] : history[p][m];
            if (!entry.valid) continue;
            if (!entry.known) begin
              path_known = 0;
              continue;
            end
            address = entry.own_seg * 16 + entry.sib_seg;
            if (!coef_known[p][m][address]) path_known = 0;
            word = coef[p][m][address];
            part_i = (longint'(field12(word, 0)) * entry.mag + longint'(field12(word, 24)) * 1024 + 128) >>> 8;
            part_q = (longint'(field12(word, 12)) * entry.mag + longint'(field12(word, 36)) * 1024 + 128) >>> 8;
            sum_i += part_i * entry.cosine - part_q * entry.sine;
            sum_q += part_i * entry.sine + part_q * entry.cosine;
          end
          scaled[p][0] = (sum_i + 128) >>> 8;
          scaled[p][1] = (sum_q + 128) >>> 8;
          clip = 0;
          for (int c = 0; c < 2; c++) begin
            if (scaled[p][c] > OUT_MAX) clamped_high++;
            if (scaled[p][c] < OUT_MIN) clamped_low++;
            if (scaled[p][c] > OUT_MAX || scaled[p][c] < OUT_MIN) clip = 1;
          end

          // Note the clip for the path's next threshold read
          if (!path_known) begin
            result.mask[32*p +: 32] = '0;
            unknown_slots[p].push_back(slot);
          end else if (clip) clip_slots[p].push_back(slot);
          lane_i = 16'(sat16(scaled[p][0]));
          lane_q = 16'(sat16(scaled[p][1]));
          result.data[32*p +: 32] = {lane_q, lane_i};
        end
      end

      // Shift the tap history
      for (int p = 0; p < PATHS; p++) begin
        for (int m = MAX_TAPS - 1; m > 1; m--) history[p][m] = history[p][m-1];
        history[p][1] = current[p];
      end
      slot++;
      return result;
    endfunction
  endclass

endpackage
