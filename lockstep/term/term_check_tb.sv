// Term pipeline lockstep bench

`timescale 1ns/100ps

module term_check_tb;

  localparam int TAPS = 2;
  localparam int PERIOD = 10;
  localparam int REPORT_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 200000;

  // Sample slots, counted from the word at cycle 14
  localparam int PHASE_DELAY = 3;
  localparam int SLOT_DELAY = 5;

  // Inputs, shared by both copies
  logic                         clk;
  logic                         rst_n;
  logic                         scan_en;
  logic [TAPS-1:0]              read_valid;
  logic [TAPS-1:0][47:0]        word;
  logic [TAPS-1:0][11:0]        magnitude;
  logic signed [TAPS-1:0][11:0] cosine;
  logic signed [TAPS-1:0][11:0] sine;
  logic                         slot_valid;

  // Outputs of the reference
  logic [TAPS-1:0]              ref_term_valid;
  logic signed [TAPS-1:0][28:0] ref_term_i;
  logic signed [TAPS-1:0][28:0] ref_term_q;
  logic                         ref_out_valid;
  logic [15:0]                  ref_out_i;
  logic [15:0]                  ref_out_q;
  logic                         ref_clip;

  // Outputs of the candidate
  logic [TAPS-1:0]              cand_term_valid;
  logic signed [TAPS-1:0][28:0] cand_term_i;
  logic signed [TAPS-1:0][28:0] cand_term_q;
  logic                         cand_out_valid;
  logic [15:0]                  cand_out_i;
  logic [15:0]                  cand_out_q;
  logic                         cand_clip;

  term_reference #(
    .TAPS(TAPS)
  ) u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_valid(read_valid),
    .word      (word),
    .magnitude (magnitude),
    .cosine    (cosine),
    .sine      (sine),
    .slot_valid(slot_valid),
    .term_valid(ref_term_valid),
    .term_i    (ref_term_i),
    .term_q    (ref_term_q),
    .out_valid (ref_out_valid),
    .out_i     (ref_out_i),
    .out_q     (ref_out_q),
    .clip      (ref_clip)
  );

  term_candidate #(
    .TAPS(TAPS)
  ) u_candidate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_valid(read_valid),
    .word      (word),
    .magnitude (magnitude),
    .cosine    (cosine),
    .sine      (sine),
    .slot_valid(slot_valid),
    .term_valid(cand_term_valid),
    .term_i    (cand_term_i),
    .term_q    (cand_term_q),
    .out_valid (cand_out_valid),
    .out_i     (cand_out_i),
    .out_q     (cand_out_q),
    .clip      (cand_clip)
  );

  // Delay the candidate's terms to the reference's cycle 20
  logic [TAPS-1:0]              cand_term_valid_20;
  logic signed [TAPS-1:0][28:0] cand_term_i_20;
  logic signed [TAPS-1:0][28:0] cand_term_q_20;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_term_valid_20 <= '0;
    end else begin
      cand_term_valid_20 <= cand_term_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_term_i_20 <= cand_term_i;
    cand_term_q_20 <= cand_term_q;
  end

  // Probe the reference's pieces and high products, whose range bounds the candidate's widths
  logic [TAPS-1:0]              ref_piece_valid;
  logic signed [TAPS-1:0][16:0] ref_piece_i;
  logic signed [TAPS-1:0][16:0] ref_piece_q;
  logic [TAPS-1:0]              ref_high_valid;
  logic signed [TAPS-1:0][22:0] ref_high [4];

  for (genvar m = 0; m < TAPS; m++) begin : g_probe
    assign ref_piece_valid[m] = u_reference.g_term[m].u_term.valid[17];
    assign ref_piece_i[m] = u_reference.g_term[m].u_term.piece_i;
    assign ref_piece_q[m] = u_reference.g_term[m].u_term.piece_q;
    assign ref_high_valid[m] = u_reference.g_term[m].u_term.valid[18];
    assign ref_high[0][m] = u_reference.g_term[m].u_term.i_cosine_high;
    assign ref_high[1][m] = u_reference.g_term[m].u_term.q_sine_high;
    assign ref_high[2][m] = u_reference.g_term[m].u_term.i_sine_high;
    assign ref_high[3][m] = u_reference.g_term[m].u_term.q_cosine_high;
  end

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Random numbers
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic int pick_coefficient();
    case (below(8))
      0: return -2048;
      1: return 2047;
      2: return 0;
      3: return -1;
      4, 5: return below(256) - 128;
      default: return below(4096) - 2048;
    endcase
  endfunction

  function automatic int pick_magnitude();
    case (below(8))
      0: return 0;
      1: return 4095;
      2: return 63;
      3: return 64;
      4: return 4032;
      5: return below(256);
      default: return below(4096);
    endcase
  endfunction

  function automatic int pick_phase();
    case (below(12))
      0: return -2048;
      1: return 2047;
      2: return 0;
      3: return -1;
      4: return 63;
      5: return 64;
      6: return -64;
      7: return -65;
      8, 9: return below(256) - 128;
      default: return below(4096) - 2048;
    endcase
  endfunction

  // Find a gain and offset whose piece is the target, at a given magnitude
  function automatic bit solve_piece(int target, int magnitude_value, output int gain,
                                     output int offset);
    int low;
    int high;
    gain = 0;
    offset = 0;
    for (int attempt = 0; attempt < 256; attempt++) begin
      offset = below(4096) - 2048;
      low = 256 * target - 1024 * offset - 128;
      high = low + 255;
      gain = low / magnitude_value;
      if (gain * magnitude_value < low) begin
        gain = gain + 1;
      end
      if (gain * magnitude_value <= high && gain >= -2048 && gain <= 2047) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One slot of stimulus, as generated at cycle 14
  typedef struct packed {
    logic                         slot;
    logic [TAPS-1:0]              read;
    logic [TAPS-1:0][47:0]        word;
    logic [TAPS-1:0][11:0]        magnitude;
    logic signed [TAPS-1:0][11:0] cosine;
    logic signed [TAPS-1:0][11:0] sine;
  } slot_t;

  // Saturation bounds hit exactly: tap 0 alone with the phase at 256 gives the piece as the sample
  int boundary_targets[10] = '{32766, 32767, 32768, 32769, -32766, -32767, -32768, -32769, 0, -1};

  int mode;
  int mode_cycles;
  logic burst;
  int boundary_slots;

  function automatic slot_t make_slot();
    slot_t slot;
    int gain;
    int offset;
    int target;
    int magnitude_value;
    logic solved;

    // Pick the slot valid by the current pattern
    case (mode)
      0: slot.slot = 1'b1;
      1: slot.slot = below(2) == 0;
      2: slot.slot = below(16) == 0;
      default: begin
        if (below(8) == 0) begin
          burst = !burst;
        end
        slot.slot = burst;
      end
    endcase

    // Pick each tap's word, magnitude and phase
    for (int m = 0; m < TAPS; m++) begin
      slot.read[m] = slot.slot & (m == 0 || below(8) != 0);
      if (below(64) == 0) begin
        slot.read[m] = below(2) == 0;
      end
      slot.word[m] = {12'(pick_coefficient()), 12'(pick_coefficient()), 12'(pick_coefficient()),
                      12'(pick_coefficient())};
      slot.magnitude[m] = 12'(pick_magnitude());
      slot.cosine[m] = 12'(pick_phase());
      slot.sine[m] = 12'(pick_phase());
    end

    // Aim some slots at the saturation bounds
    if (slot.slot && below(32) == 0) begin
      magnitude_value = 3072 + below(1024);
      solved = 1'b1;
      target = boundary_targets[below(10)];
      solved &= solve_piece(target, magnitude_value, gain, offset);
      slot.word[0][11:0] = 12'(gain);
      slot.word[0][35:24] = 12'(offset);
      target = boundary_targets[below(10)];
      solved &= solve_piece(target, magnitude_value, gain, offset);
      slot.word[0][23:12] = 12'(gain);
      slot.word[0][47:36] = 12'(offset);
      slot.magnitude[0] = 12'(magnitude_value);
      slot.cosine[0] = 12'sd256;
      slot.sine[0] = 12'sd0;
      slot.read[0] = 1'b1;
      for (int m = 1; m < TAPS; m++) begin
        slot.word[m] = '0;
      end
      if (solved) begin
        boundary_slots++;
      end
    end
    return slot;
  endfunction

  // Counts
  longint cycles;
  longint mismatches;
  longint term_compares [TAPS];
  longint sums;
  longint clipped;
  longint unclipped;
  longint bounds;
  longint resets;
  int lowest_piece;
  int highest_piece;
  int widest_high;

  function automatic int min_int(int first, int second, int third);
    int result = first;
    if (second < result) begin
      result = second;
    end
    if (third < result) begin
      result = third;
    end
    return result;
  endfunction

  function automatic int max_int(int first, int second, int third);
    int result = first;
    if (second > result) begin
      result = second;
    end
    if (third > result) begin
      result = third;
    end
    return result;
  endfunction

  task automatic mismatch(string what);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("TERM CHECK MISMATCH cycle %0d: %s", cycles, what);
    end
  endtask

  // Compare both copies after the edge
  task automatic compare();
    for (int m = 0; m < TAPS; m++) begin
      if (ref_term_valid[m] !== cand_term_valid_20[m]) begin
        mismatch($sformatf("tap %0d term_valid %b against %b", m, ref_term_valid[m],
                           cand_term_valid_20[m]));
      end else if (ref_term_valid[m]) begin
        term_compares[m]++;
        if (ref_term_i[m] !== cand_term_i_20[m] || ref_term_q[m] !== cand_term_q_20[m]) begin
          mismatch($sformatf("tap %0d term %0d, %0d against %0d, %0d", m, ref_term_i[m],
                             ref_term_q[m], cand_term_i_20[m], cand_term_q_20[m]));
        end
      end
    end
    if (ref_out_valid !== cand_out_valid || ref_out_i !== cand_out_i ||
        ref_out_q !== cand_out_q) begin
      mismatch($sformatf("out %b %h %h against %b %h %h", ref_out_valid, ref_out_i, ref_out_q,
                         cand_out_valid, cand_out_i, cand_out_q));
    end
    if (ref_clip !== cand_clip) begin
      mismatch($sformatf("clip %b against %b", ref_clip, cand_clip));
    end
    if (ref_out_valid === 1'b1) begin
      sums++;
    end
    for (int m = 0; m < TAPS; m++) begin
      if (ref_piece_valid[m] === 1'b1) begin
        lowest_piece = min_int(lowest_piece, int'($signed(ref_piece_i[m])),
                               int'($signed(ref_piece_q[m])));
        highest_piece = max_int(highest_piece, int'($signed(ref_piece_i[m])),
                                int'($signed(ref_piece_q[m])));
      end
      if (ref_high_valid[m] === 1'b1) begin
        for (int k = 0; k < 4; k++) begin
          widest_high = max_int(widest_high, int'($signed(ref_high[k][m])),
                             -int'($signed(ref_high[k][m])));
        end
      end
    end
    if (u_reference.u_sum.sum_valid === 1'b1) begin
      if (ref_clip === 1'b1) begin
        clipped++;
      end else begin
        unclipped++;
      end
      if (u_reference.u_sum.scaled_i inside {[-32769:-32766], [32766:32769]} ||
          u_reference.u_sum.scaled_q inside {[-32769:-32766], [32766:32769]}) begin
        bounds++;
      end
    end
  endtask

  // Run
  slot_t slot_line [SLOT_DELAY:0];
  int reset_cycles;
  int seed;
  longint total_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", total_cycles)) begin
      total_cycles = 1000000;
    end
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    lowest_piece = 0;
    highest_piece = 0;
    widest_high = 0;
    $display("term check: seed %0d, %0d cycles", seed, total_cycles);

    mode = 0;
    mode_cycles = 0;
    burst = 1'b0;
    boundary_slots = 0;
    for (int c = 0; c <= SLOT_DELAY; c++) begin
      slot_line[c] = make_slot();
    end

    // Start in reset
    rst_n = 1'b0;
    scan_en = 1'b0;
    read_valid = '0;
    slot_valid = 1'b0;
    word = '0;
    magnitude = '0;
    cosine = '0;
    sine = '0;
    reset_cycles = 3;

    for (cycles = 0; cycles < total_cycles; cycles++) begin
      @(posedge clk);
      #1;
      compare();

      // Change the valid pattern now and then
      if (mode_cycles == 0) begin
        mode = below(4);
        mode_cycles = 64 + below(2048);
      end
      mode_cycles--;

      // Reset now and then, for one to four cycles
      if (reset_cycles > 0) begin
        reset_cycles--;
        rst_n = 1'b0;
      end else if (below(4000) == 0) begin
        reset_cycles = below(4);
        rst_n = 1'b0;
        resets++;
      end else begin
        rst_n = 1'b1;
      end

      // Drive each input at its cycle
      for (int c = SLOT_DELAY; c > 0; c--) begin
        slot_line[c] = slot_line[c - 1];
      end
      slot_line[0] = make_slot();
      read_valid = slot_line[0].read;
      word = slot_line[0].word;
      magnitude = slot_line[0].magnitude;
      cosine = slot_line[PHASE_DELAY].cosine;
      sine = slot_line[PHASE_DELAY].sine;
      slot_valid = slot_line[SLOT_DELAY].slot ^ (below(256) == 0);

      if ((cycles + 1) % PROGRESS_CYCLES == 0) begin
        $display("term check: %0d cycles, %0d and %0d terms, %0d sums, %0d mismatches", cycles + 1,
                 term_compares[0], term_compares[1], sums, mismatches);
      end
    end

    $display("term check: %0d cycles, %0d resets, %0d sums (%0d clipped, %0d not)", cycles, resets,
             sums, clipped, unclipped);
    $display("term check: %0d sums within 2 of a saturation bound, %0d slots aimed at one", bounds,
             boundary_slots);
    $display("term check: pieces from %0d to %0d, high products up to %0d in size", lowest_piece,
             highest_piece, widest_high);
    for (int m = 0; m < TAPS; m++) begin
      $display("term check: tap %0d, %0d terms compared", m, term_compares[m]);
    end
    if (mismatches > 0) begin
      $display("TERM CHECK FAIL: %0d mismatches", mismatches);
      $fatal(1);
    end
    if (sums == 0 || clipped == 0 || unclipped == 0 || bounds == 0 || resets == 0 ||
        term_compares[0] == 0 || term_compares[TAPS - 1] == 0) begin
      $display("TERM CHECK FAIL: a class of samples was never compared");
      $fatal(1);
    end

    // Require the extreme pieces and high products, which bound the candidate's widths
    if (lowest_piece != -40952 || highest_piece != 40932 || widest_high != 40952 * 32) begin
      $display("TERM CHECK FAIL: the extreme pieces or high products were never reached");
      $fatal(1);
    end
    $display("TERM CHECK PASS");
    $finish;
  end

endmodule
