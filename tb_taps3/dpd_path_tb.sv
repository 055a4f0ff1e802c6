// Three-tap partition testbench
`timescale 1ns/1ps

module dpd_path_tb;
  import dpd_ref_pkg::*;

  // Partition cycles of a slot's requests and results
  localparam int THR_AT = 8;
  localparam int CFG_AT = 10;
  localparam int SEG_OUT_AT = 10;
  localparam int SEG_IN_AT = 11;
  localparam int RB_AT = 15;
  localparam int OUT_AT = 22;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 40000;

  // Fewest of the 240 addresses with distinct own and sibling halves that checked samples must use
  localparam int SPLIT_PAIRS_MIN = 120;

  localparam bit [2:0] SELECT_PAIR_0 = 3'b011;
  localparam bit [2:0] SELECT_PAIR_1 = 3'b100;

  typedef enum int {IDLE, SAMPLE, THR_READ, COEF_READ, THR_WRITE, COEF_WRITE, THR_SPARE_READ, THR_SPARE_WRITE,
                    PLANNED, EDGE, QUIET, BOTH_READS} slot_t;

  typedef struct packed {
    bit write;
    bit [3:0] index;
    bit [11:0] data;
  } thr_request_t;

  typedef struct packed {
    bit write;
    bit [2:0] tap_select;
    bit [7:0] address;
    bit [95:0] data;
  } cfg_request_t;

  // A request of either port; a threshold request keeps its index in address[3:0]
  typedef struct packed {
    bit threshold;
    bit write;
    bit [2:0] tap_select;
    bit [7:0] address;
    bit [95:0] data;
  } request_t;

  // Expected output; only the bits set in mask are compared
  typedef struct packed {
    bit valid;
    bit [95:0] data;
    bit [95:0] mask;
  } want_t;

  // A sample, its sibling's sample and the tap words that take one component of its scaled sum to target
  typedef struct packed {
    bit [15:0] sample_i;
    bit [15:0] sample_q;
    bit [15:0] sibling_i;
    bit [15:0] sibling_q;
    bit [2:0][47:0] words;
    int component;
    int target;
    int taps_used;
  } edge_case_t;

  typedef struct packed {
    bit [15:0] sample_i;
    bit [15:0] sample_q;
    bit [15:0] sibling_i;
    bit [15:0] sibling_q;
    int component;
    int target;
    bit judged;
  } edge_sample_t;

  // Clip flag that a directed threshold read was built for, and what the read is
  typedef struct {
    bit flag;
    string note;
  } flag_plan_t;

  // Partition ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic thr_valid;
  logic thr_write;
  logic [3:0] thr_index;
  logic [11:0] thr_data;
  logic cfg_valid;
  logic cfg_write;
  logic [2:0] cfg_tap_select;
  logic [7:0] cfg_addr;
  logic [95:0] cfg_data;
  logic [3:0] seg_out;
  logic [3:0] seg_in;
  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic rb_valid;
  logic [95:0] rb_data;

  dpd_path dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .thr_valid(thr_valid),
    .thr_write(thr_write),
    .thr_index(thr_index),
    .thr_data(thr_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_tap_select(cfg_tap_select),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .seg_out(seg_out),
    .seg_in(seg_in),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .rb_valid(rb_valid),
    .rb_data(rb_data)
  );

  // Run state
  // With +netlist, scan_out is not checked, because a stitched netlist shows the last flop of
  // each chain there in mode func as well.
  bit netlist;
  real period;
  int cycle;
  int errors;
  bit checks_on;
  bit in_reset;
  int reset_left;
  dpd_ref model;
  thr_request_t thr_plan[int];
  cfg_request_t cfg_plan[int];
  bit [3:0] sibling_plan[int];
  bit [3:0] segment_want[int];
  want_t out_want[int];
  int out_address[int];
  want_t rb_want[int];
  slot_t slot_q[$];
  request_t request_q[$];
  edge_sample_t edge_q[$];
  flag_plan_t flag_plan_q[$];
  string rb_note[int];
  int flags_checked;
  int samples_checked;
  int readbacks_checked;
  int reset_cycles_checked;
  int edges_checked;
  int single_writes;
  int clamped_high;
  int clamped_low;
  int segments_checked;
  int split_samples;
  bit split_pair_seen[256];

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Near-unity words on tap 0 and small ones on taps 1 and 2, with some random bits
  function automatic bit [47:0] random_word(int tap);
    bit [11:0] gain_i;
    bit [11:0] gain_q;
    bit [11:0] offset_i;
    bit [11:0] offset_q;
    if ($urandom_range(99, 0) < 8) return {$urandom(), 16'($urandom())};
    gain_i = 12'(int'($urandom_range(240, 0)) - 120);
    if (tap == 0) gain_i = 12'(1024 + int'($urandom_range(400, 0)) - 200);
    gain_q = 12'(int'($urandom_range(240, 0)) - 120);
    offset_i = 12'(int'($urandom_range(40, 0)) - 20);
    offset_q = 12'(int'($urandom_range(40, 0)) - 20);
    return {offset_q, offset_i, gain_q, gain_i};
  endfunction

  function automatic bit [15:0] random_component();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 4) return 16'h7fff;
    if (pick < 8) return 16'h8000;
    if (pick < 11) return 16'h0000;
    if (pick < 50) return 16'($urandom_range(8000, 0)) - 16'd4000;
    return 16'($urandom());
  endfunction

  // Tap selections that the top sends, plus the other well-defined ones at a lower rate
  function automatic bit [2:0] random_select(bit write);
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 30) return SELECT_PAIR_0;
    if (pick < 50) return SELECT_PAIR_1;
    if (pick < 65) return 3'b001;
    if (pick < 80) return 3'b010;
    if (pick < 90) return 3'b100;
    if (!write) return 3'b110;
    if (pick < 94) return 3'b101;
    if (pick < 97) return 3'b110;
    return 3'b111;
  endfunction

  // Build requests
  function automatic request_t threshold_request(bit write, int index, int value);
    return '{threshold: 1, write: write, tap_select: '0, address: 8'(index), data: 96'(value[11:0])};
  endfunction

  // Unselected lanes carry random bits, as a burst word leaves the other half of the data
  function automatic request_t coef_request(bit write, bit [2:0] tap_select, int address, bit [47:0] word_low,
                                            bit [47:0] word_high);
    request_t request;
    request = '{threshold: 0, write: write, tap_select: tap_select, address: 8'(address),
                data: {$urandom(), $urandom(), $urandom()}};
    if (write && (tap_select[0] || tap_select[2])) request.data[47:0] = word_low;
    if (write && tap_select[1]) request.data[95:48] = word_high;
    return request;
  endfunction

  // Write one tap alone, as a burst word does
  function automatic request_t tap_write(int tap, int address, bit [47:0] word);
    return coef_request(1, 3'(1 << tap), address, word, word);
  endfunction

  // Issue a request in this cycle's slot and plan its readback
  function automatic void issue(request_t request);
    bit [3:0] index;
    bit clip;
    bit clip_known;
    want_t want;
    int lane;
    string note;

    want = '{valid: 1, data: '0, mask: '1};
    if (request.threshold) begin
      index = request.address[3:0];
      thr_plan[cycle + THR_AT] = '{write: request.write, index: index, data: request.data[11:0]};

      // Index 15 reaches only the partition, which reads it as 0 and writes nothing,
      // but a read there returns and clears the clip flag
      if (request.write && index != 15) begin
        for (int path = 0; path < PATHS; path++) begin
          model.threshold[path][index] = request.data[11:0];
          model.threshold_known[path][index] = 1;
        end
      end
      if (!request.write) begin
        clip = model.take_clip(0, clip_known);
        want.data[12] = clip;
        if (!clip_known) want.mask[12] = 0;
        if (index != 15) begin
          want.data[11:0] = model.threshold[0][index];
          if (!model.threshold_known[0][index]) want.mask[11:0] = '0;
        end
        rb_want[cycle + RB_AT] = want;
        note = check_flag_plan(clip);
        if (note != "") rb_note[cycle + RB_AT] = note;
      end
      void'(model.step(0, 0, '0));
      return;
    end

    cfg_plan[cycle + CFG_AT] = '{write: request.write, tap_select: request.tap_select, address: request.address,
                                 data: request.data};
    if (request.write && $countones(request.tap_select) == 1) single_writes++;
    for (int tap = 0; tap < MAX_TAPS; tap++) begin
      if (!request.tap_select[tap]) continue;
      lane = (tap == 1) ? 48 : 0;
      if (request.write) model.write_word(0, tap, request.address, request.data[lane +: 48]);
      else begin
        want.data[lane +: 48] = model.coef[0][tap][request.address];
        if (!model.coef_known[0][tap][request.address]) want.mask[lane +: 48] = '0;
      end
    end
    if (!request.write) rb_want[cycle + RB_AT] = want;
    void'(model.step(0, 0, '0));
  endfunction

  // Start the slot of this cycle: its sample now, its requests and results later
  function automatic void start_slot(slot_t kind);
    bit [15:0] sample_i;
    bit [15:0] sample_q;
    bit [15:0] sibling_i;
    bit [15:0] sibling_q;
    edge_sample_t edge_sample;
    expect_t result;
    entry_t entry;
    int index;

    sample_i = random_component();
    sample_q = random_component();
    sibling_i = random_component();
    sibling_q = random_component();
    edge_sample = '0;
    if (kind == EDGE) begin
      edge_sample = edge_q.pop_front();
      sample_i = edge_sample.sample_i;
      sample_q = edge_sample.sample_q;
      sibling_i = edge_sample.sibling_i;
      sibling_q = edge_sample.sibling_q;
      kind = SAMPLE;
    end

    // Quiet samples land in segment 0, on the unity word that the flag checks write there
    if (kind == QUIET) begin
      sample_i = 16'($urandom_range(3000, 0)) - 16'd1500;
      sample_q = 16'($urandom_range(3000, 0)) - 16'd1500;
      kind = SAMPLE;
    end
    smp_valid = 0;
    smp_i = sample_i;
    smp_q = sample_q;

    // Slots sampled in reset carry samples that must be dropped
    if (in_reset) begin
      smp_valid = 1'($urandom_range(3, 0) != 0) || reset_left == 1;
      void'(model.step(0, 0, '0));
      return;
    end

    index = $urandom_range(14, 0);
    case (kind)
      SAMPLE: begin
        smp_valid = 1;

        // Lane 1 carries the sibling's sample, so its segment reaches seg_in as the top would send it
        result = model.step(1, 0, {sample_q, sample_i, sample_q, sample_i, sibling_q, sibling_i, sample_q, sample_i});
        out_want[cycle + OUT_AT] = '{valid: 1, data: 96'(result.data[31:0]), mask: 96'(result.mask[31:0])};

        // Plan seg_in and the seg_out check from the history entry that the reference made for the slot
        entry = model.history[0][1];
        sibling_plan[cycle + SEG_IN_AT] = 4'(entry.sib_seg);
        if (entry.known) segment_want[cycle + SEG_OUT_AT] = 4'(entry.own_seg);
        out_address[cycle + OUT_AT] = 16 * entry.own_seg + entry.sib_seg;
        for (int c = 0; c < 2; c++) begin
          if (model.scaled[0][c] > OUT_MAX) clamped_high++;
          if (model.scaled[0][c] < OUT_MIN) clamped_low++;
        end
        if (edge_sample.judged) begin
          if (model.scaled[0][edge_sample.component] != edge_sample.target)
            fail($sformatf("edge case %0d, %0d: sum scales to %0d, not %0d", int'(signed'(sample_i)),
                           int'(signed'(sample_q)), model.scaled[0][edge_sample.component], edge_sample.target));
          edges_checked++;
        end
      end
      PLANNED: issue(request_q.pop_front());
      THR_READ: issue(threshold_request(0, index, 0));
      THR_WRITE: issue(threshold_request(1, index, 180 * (index + 1) + int'($urandom_range(60, 0))));
      THR_SPARE_READ: issue(threshold_request(0, 15, 0));
      THR_SPARE_WRITE: issue(threshold_request(1, 15, $urandom()));
      COEF_READ: issue(coef_request(0, random_select(0), $urandom_range(255, 0), '0, '0));
      COEF_WRITE: issue(coef_request(1, random_select(1), $urandom_range(255, 0), random_word($urandom_range(2, 0)),
                                     random_word(1)));

      // A threshold read and a coefficient read in one slot, which the top never sends:
      // the coefficient read is returned and the clip flag kept
      BOTH_READS: begin
        thr_plan[cycle + THR_AT] = '{write: 0, index: 4'(index), data: 12'($urandom())};
        issue(coef_request(0, SELECT_PAIR_0, 0, '0, '0));
      end
      default: void'(model.step(0, 0, '0));
    endcase
  endfunction

  // Count the addresses of checked samples whose halves differ
  function automatic int split_pairs();
    int count;
    count = 0;
    foreach (split_pair_seen[address]) count += split_pair_seen[address];
    return count;
  endfunction

  // Hold the reference to the clip flag that a directed check was built for
  function automatic string check_flag_plan(bit flag);
    flag_plan_t planned;
    if (flag_plan_q.size() == 0) return "";
    planned = flag_plan_q.pop_front();
    if (flag != planned.flag)
      fail($sformatf("reference gives clip flag %0d where the check was built for %0d (%s)", flag, planned.flag,
                     planned.note));
    flags_checked++;
    return planned.note;
  endfunction

  function automatic void plan_flag(bit flag, string note);
    flag_plan_q.push_back('{flag: flag, note: note});
  endfunction

  // Drive the requests that fall due in this cycle, and random bits on idle ports
  function automatic void drive_requests();
    thr_valid = 0;
    thr_write = 1'($urandom());
    thr_index = 4'($urandom());
    thr_data = 12'($urandom());
    cfg_valid = 0;
    cfg_write = 1'($urandom());
    cfg_tap_select = 3'($urandom());
    cfg_addr = 8'($urandom());
    cfg_data = {$urandom(), $urandom(), $urandom()};
    seg_in = 4'($urandom());
    if (sibling_plan.exists(cycle)) begin
      seg_in = sibling_plan[cycle];
      sibling_plan.delete(cycle);
    end
    if (thr_plan.exists(cycle)) begin
      thr_valid = 1;
      {thr_write, thr_index, thr_data} = thr_plan[cycle];
      thr_plan.delete(cycle);
    end
    if (cfg_plan.exists(cycle)) begin
      cfg_valid = 1;
      {cfg_write, cfg_tap_select, cfg_addr, cfg_data} = cfg_plan[cycle];
      cfg_plan.delete(cycle);
    end
  endfunction

  // Drop everything in flight when rst_n falls, as the top's reset does
  function automatic void enter_reset();
    foreach (out_want[index]) if (index >= cycle) out_want[index] = '{valid: 0, data: '0, mask: '1};
    foreach (rb_want[index]) if (index >= cycle) rb_want[index] = '{valid: 0, data: '0, mask: '1};
    thr_plan.delete();
    cfg_plan.delete();
    sibling_plan.delete();
    segment_want.delete();
    model.clear_history();
    model.clear_flags();
  endfunction

  // Compare the outputs of this cycle
  function automatic void sample_ports();
    want_t want;
    int address;
    address = out_address.exists(cycle) ? out_address[cycle] : 0;
    out_address.delete(cycle);
    if (!checks_on) return;
    if (!netlist && scan_out !== 4'b0000) fail($sformatf("scan_out %b", scan_out));
    if (!rst_n) begin
      reset_cycles_checked++;
      if (out_valid !== 1'b0 || rb_valid !== 1'b0 || out_i !== '0 || out_q !== '0 || rb_data !== '0)
        fail($sformatf("outputs active while rst_n is low: out_valid %b rb_valid %b", out_valid, rb_valid));
    end

    if (segment_want.exists(cycle)) begin
      if (seg_out !== segment_want[cycle]) fail($sformatf("seg_out %h, expected %h", seg_out, segment_want[cycle]));
      else segments_checked++;
      segment_want.delete(cycle);
    end

    want = out_want.exists(cycle) ? out_want[cycle] : '{valid: 0, data: '0, mask: '1};
    out_want.delete(cycle);
    if (out_valid !== want.valid) fail($sformatf("out_valid %b, expected %b", out_valid, want.valid));
    else if (({out_q, out_i} & want.mask[31:0]) !== (want.data[31:0] & want.mask[31:0]))
      fail($sformatf("out_i %h out_q %h, expected %h %h", out_i, out_q, want.data[15:0], want.data[31:16]));
    else if (want.valid && want.mask[31:0] == '1) begin
      samples_checked++;
      if (address[7:4] != address[3:0]) begin
        split_samples++;
        split_pair_seen[address] = 1;
      end
    end

    want = rb_want.exists(cycle) ? rb_want[cycle] : '{valid: 0, data: '0, mask: '1};
    rb_want.delete(cycle);
    if (rb_valid !== want.valid) fail($sformatf("rb_valid %b, expected %b", rb_valid, want.valid));
    else if ((rb_data & want.mask) !== (want.data & want.mask))
      fail($sformatf("rb_data %h, expected %h%s", rb_data, want.data,
                     rb_note.exists(cycle) ? {" (", rb_note[cycle], ")"} : ""));
    else if (want.valid) readbacks_checked++;
    rb_note.delete(cycle);
  endfunction

  // Clock, drive and sample of every cycle
  initial begin
    setup();
    forever begin
      #(0.5 * period);
      clk = 0;
      if (reset_left > 0) begin
        if (!in_reset) enter_reset();
        in_reset = 1;
        rst_n = 0;
      end else begin
        in_reset = 0;
        rst_n = 1;
      end
      start_slot(slot_q.size() > 0 ? slot_q.pop_front() : IDLE);
      drive_requests();
      if (reset_left > 0) reset_left--;
      #(0.4 * period);
      sample_ports();
      #(0.1 * period);
      clk = 1;
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog: run did not finish");
        $finish;
      end
    end
  end

  function automatic void setup();
    int seed;
    if (!$value$plusargs("period_ns=%f", period)) period = 7.519;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    netlist = $test$plusargs("netlist");
    model = new(MAX_TAPS);
    clk = 1;
    cycle = 0;
    errors = 0;
    checks_on = 0;
    in_reset = 0;
    reset_left = 4;
    rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    seg_in = '0;
    samples_checked = 0;
    readbacks_checked = 0;
    reset_cycles_checked = 0;
    edges_checked = 0;
    flags_checked = 0;
    single_writes = 0;
    clamped_high = 0;
    clamped_low = 0;
    segments_checked = 0;
    split_samples = 0;
    foreach (split_pair_seen[address]) split_pair_seen[address] = 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slots();
    while (slot_q.size() > 0) @(posedge clk);
  endtask

  task automatic drain();
    wait_slots();
    wait_cycles(OUT_AT + 4);
  endtask

  // Hold rst_n low from the next cycle on
  task automatic pulse_reset(int length);
    reset_left = length;
    while (reset_left > 0) @(posedge clk);
  endtask

  function automatic void plan(request_t request);
    request_q.push_back(request);
    slot_q.push_back(PLANNED);
  endfunction

  task automatic random_traffic(int slots, bit writes);
    int pick;
    for (int i = 0; i < slots; i++) begin
      pick = $urandom_range(99, 0);
      if (pick < 10) slot_q.push_back(IDLE);
      else if (pick < 16) slot_q.push_back(THR_READ);
      else if (pick < 22) slot_q.push_back(COEF_READ);
      else if (pick < 24) slot_q.push_back(THR_SPARE_READ);
      else if (pick < 25) slot_q.push_back(THR_SPARE_WRITE);
      else if (writes && pick < 28) slot_q.push_back(THR_WRITE);
      else if (writes && pick < 33) slot_q.push_back(COEF_WRITE);
      else slot_q.push_back(SAMPLE);
    end
    drain();
  endtask

  // Load every threshold and all 768 words, by pair writes and by single-tap writes
  task automatic load_all();
    int order[3];
    for (int index = 0; index < 15; index++)
      plan(threshold_request(1, index, 180 * (index + 1) + int'($urandom_range(60, 0))));
    for (int address = 0; address < 256; address++) begin
      if (address % 2 == 0) begin
        plan(coef_request(1, SELECT_PAIR_0, address, random_word(0), random_word(1)));
        plan(coef_request(1, SELECT_PAIR_1, address, random_word(2), '0));
      end else begin
        order = '{0, 1, 2};
        order.shuffle();
        foreach (order[i]) plan(tap_write(order[i], address, random_word(order[i])));
      end
    end
    drain();
    $display("thresholds and 768 words loaded at cycle %0d", cycle);
  endtask

  // Read every word of the three taps back, as pair 0 and pair 1
  task automatic read_all();
    int start_count;
    start_count = readbacks_checked;
    for (int address = 0; address < 256; address++) begin
      plan(coef_request(0, SELECT_PAIR_0, address, '0, '0));
      plan(coef_request(0, SELECT_PAIR_1, address, '0, '0));
    end
    drain();
    $display("every word read back: %0d readbacks checked", readbacks_checked - start_count);
  endtask

  // Reset at every stage of a read in flight, with samples offered during the reset
  task automatic reset_sweep();
    slot_t kind;
    string name;
    for (int round = 0; round < 2; round++) begin
      kind = (round == 0) ? THR_READ : COEF_READ;
      name = (round == 0) ? "threshold read" : "coefficient read";
      for (int offset = 1; offset <= 17; offset++) begin
        slot_q.push_back(SAMPLE);
        slot_q.push_back(kind);
        slot_q.push_back(SAMPLE);
        wait_slots();
        wait_cycles(offset - 1);
        pulse_reset(2 + offset % 3);
        slot_q.push_back(SAMPLE);
        slot_q.push_back(kind);
        slot_q.push_back(SAMPLE);
        drain();
      end
      $display("%s with rst_n low from 2 to 18 cycles after its slot: dropped, the next read answered", name);
    end
  endtask

  // Integer division rounding down and up, for positive divisors
  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0) return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic longint ceil_div(longint value, longint divisor);
    return -floor_div(-value, divisor);
  endfunction

  // Find a gain and an offset whose piece (gain x mag + offset x 1024 + 128) >>> 8 equals part
  function automatic bit solve_piece(int mag, longint part, output bit [11:0] gain, output bit [11:0] offset);
    longint low;
    longint scale;
    int candidate;
    for (int step = 0; step < 4096; step++) begin
      candidate = (step % 2) ? -(step + 1) / 2 : step / 2;
      low = 256 * part - 128 - 1024 * longint'(candidate);
      scale = ceil_div(low, mag);
      if (scale * mag <= low + 255 && scale >= -2048 && scale <= 2047) begin
        gain = 12'(scale);
        offset = 12'(candidate);
        return 1;
      end
    end
    return 0;
  endfunction

  // Find a sample and tap words whose scaled sum in one component is exactly target,
  // with the other component far from the limits, and a random sibling sample. With three
  // taps the pieces are split about equally, so the first two samples of the run stay below
  // two thirds of it.
  function automatic edge_case_t find_edge(int component, int target, int taps_used);
    edge_case_t found;
    int mag;
    int cosine;
    int sine;
    longint wanted;
    longint radius;
    longint piece[2];
    longint share[3][2];
    longint other;
    longint shift;
    bit [11:0] gain;
    bit [11:0] offset_field;
    bit [11:0] fields[3][4];
    bit solved;

    found = '0;
    found.component = component;
    found.target = target;
    found.taps_used = taps_used;
    found.sibling_i = random_component();
    found.sibling_q = random_component();
    wanted = 256 * longint'(target);
    for (int trial = 0; trial < 400; trial++) begin
      found.sample_i = 16'($urandom_range(30000, 14000));
      found.sample_q = 16'(int'($urandom_range(2 * 14000, 0)) - 14000);
      cordic(int'(signed'(found.sample_i)), int'(signed'(found.sample_q)), mag, cosine, sine);
      if (cosine < 600) continue;
      radius = longint'(cosine) * cosine + longint'(sine) * sine;

      // Step the free piece around its ideal value and solve the other one
      for (int delta = 0; delta < 400; delta++) begin
        shift = (delta % 2) ? -(delta + 1) / 2 : delta / 2;
        if (component == 0) begin
          piece[1] = -wanted * sine / radius + shift;
          piece[0] = ceil_div(wanted - 128 + piece[1] * sine, cosine);
          if (piece[0] * cosine - piece[1] * sine > wanted + 127) continue;
          other = floor_div(piece[0] * sine + piece[1] * cosine + 128, 256);
        end else begin
          piece[0] = wanted * sine / radius + shift;
          piece[1] = ceil_div(wanted - 128 - piece[0] * sine, cosine);
          if (piece[0] * sine + piece[1] * cosine > wanted + 127) continue;
          other = floor_div(piece[0] * cosine - piece[1] * sine + 128, 256);
        end
        if (other > 16000 || other < -16000) continue;

        // Share the pieces between the taps and find each word
        for (int c = 0; c < 2; c++) begin
          share[0][c] = piece[c];
          share[1][c] = 0;
          share[2][c] = 0;
          if (taps_used == 3) begin
            share[0][c] = piece[c] / 3;
            share[1][c] = piece[c] / 3;
            share[2][c] = piece[c] - 2 * (piece[c] / 3);
          end
        end
        solved = 1;
        for (int tap = 0; tap < 3 && solved; tap++) begin
          for (int c = 0; c < 2 && solved; c++) begin
            solved = solve_piece(mag, share[tap][c], gain, offset_field);
            fields[tap][c] = gain;
            fields[tap][c + 2] = offset_field;
          end
        end
        if (!solved) continue;
        for (int tap = 0; tap < 3; tap++)
          found.words[tap] = {fields[tap][3], fields[tap][2], fields[tap][1], fields[tap][0]};
        return found;
      end
    end
    fail($sformatf("no words found for a sum of %0d on component %0d with %0d taps", target, component, taps_used));
    return found;
  endfunction

  // Write a case's three words where its sample and its sibling's sample land
  function automatic void plan_edge_words(edge_case_t edge_case);
    int mag;
    int cosine;
    int sine;
    int segment;
    int sibling_segment;
    cordic(int'(signed'(edge_case.sample_i)), int'(signed'(edge_case.sample_q)), mag, cosine, sine);
    segment = model.segment(0, mag);
    cordic(int'(signed'(edge_case.sibling_i)), int'(signed'(edge_case.sibling_q)), mag, cosine, sine);
    sibling_segment = model.segment(1, mag);
    for (int tap = 0; tap < MAX_TAPS; tap++)
      plan(tap_write(tap, 16 * segment + sibling_segment, edge_case.words[tap]));
  endfunction

  // Send a case's samples; the last one, with every tap filled, reaches the target
  function automatic void plan_edge_samples(edge_case_t edge_case);
    for (int i = 0; i < edge_case.taps_used; i++) begin
      edge_q.push_back('{sample_i: edge_case.sample_i, sample_q: edge_case.sample_q, sibling_i: edge_case.sibling_i,
                         sibling_q: edge_case.sibling_q, component: edge_case.component, target: edge_case.target,
                         judged: i == edge_case.taps_used - 1});
      slot_q.push_back(EDGE);
    end
  endfunction

  // Clip flag at both sides of each limit, at the partition's own cycles
  // A read in slot r takes the clips of slots r - 8 and before, and the clip of slot r - 7 lands
  // at the edge of the take. Each case is written with two empty slots ahead of its first
  // sample, so that only the taps it names add to the sum.
  task automatic clip_edges();
    int targets[9] = '{-32769, -32768, -32767, -32512, -32511, 32511, 32512, 32767, 32768};
    edge_case_t cases[$];
    edge_case_t clipping;
    bit clipped;
    bit first;
    string name;

    foreach (targets[t])
      for (int taps_used = 1; taps_used <= 3; taps_used += 2)
        for (int component = 0; component < 2; component++)
          cases.push_back(find_edge(component, targets[t], taps_used));

    // Write a unity word for the quiet samples at every sibling segment; no sample has been sent since the reset
    for (int sibling = 0; sibling < 16; sibling++) begin
      plan(tap_write(0, sibling, 48'h000000000400));
      plan(tap_write(1, sibling, 48'h0));
      plan(tap_write(2, sibling, 48'h0));
    end
    slot_q.push_back(THR_READ);
    plan_flag(0, "first read after the reset");

    // Reads 6 to 9 slots after the sum at each side of each limit, then the next read and one more
    foreach (cases[k]) begin
      clipped = cases[k].target < OUT_MIN || cases[k].target > OUT_MAX;
      name = $sformatf("a sum of %0d on %s from tap 0 alone", cases[k].target, cases[k].component ? "Q" : "I");
      if (cases[k].taps_used > 1)
        name = $sformatf("a sum of %0d on %s from three taps", cases[k].target, cases[k].component ? "Q" : "I");
      plan_edge_words(cases[k]);
      for (int distance = 6; distance <= 9; distance++) begin
        first = clipped && distance >= CLIP_REPORT_DELAY;
        plan_edge_samples(cases[k]);
        for (int i = 1; i < distance; i++) slot_q.push_back((k + distance) % 2 ? QUIET : IDLE);
        slot_q.push_back(THR_READ);
        for (int i = 0; i < 8; i++) slot_q.push_back(QUIET);
        slot_q.push_back(THR_READ);
        slot_q.push_back(THR_READ);
        plan_flag(first, $sformatf("read %0d slots after %s", distance, name));
        plan_flag(clipped && !first, $sformatf("next read after %s", name));
        plan_flag(0, $sformatf("read right after the next read after %s", name));
      end
    end
    drain();
    $display("clip flag: reads 6 to 9 slots after %0d sums at -32769 to 32768, one tap and three, %0d flags as built",
             cases.size(), flags_checked);
    if (edges_checked != 4 * cases.size())
      fail($sformatf("%0d of %0d edge sums checked", edges_checked, 4 * cases.size()));

    // Index 15 returns and clears the flag, coefficient reads keep it
    foreach (cases[k]) if (cases[k].target == 32768 && cases[k].taps_used == 1) clipping = cases[k];
    plan_edge_words(clipping);
    for (int round = 0; round < 3; round++) begin
      plan_edge_samples(clipping);
      for (int i = 0; i < 8; i++) slot_q.push_back(IDLE);
      if (round == 0) begin
        slot_q.push_back(THR_SPARE_READ);
        slot_q.push_back(THR_READ);
      end else begin
        slot_q.push_back(round == 1 ? COEF_READ : BOTH_READS);
        slot_q.push_back(THR_READ);
        slot_q.push_back(THR_SPARE_READ);
      end
      plan_flag(1, round == 0 ? "read of index 15 after a clip" :
                   round == 1 ? "threshold read after a coefficient read" :
                   "threshold read after a coefficient read beside a threshold read");
      plan_flag(0, round == 0 ? "threshold read after index 15" : "read of index 15 after a threshold read");
    end
    drain();
    $display("clip flag: read of index 15 takes it, a coefficient read keeps it, also beside a threshold read");

    // A reset between the clip and the read clears the flag
    for (int round = 0; round < 4; round++) begin
      plan_edge_samples(clipping);
      for (int i = 0; i < 10 * round; i++) slot_q.push_back(IDLE);
      wait_slots();
      pulse_reset(2 + round % 2);
      for (int i = 0; i < 10; i++) slot_q.push_back(QUIET);
      slot_q.push_back(round % 2 ? THR_SPARE_READ : THR_READ);
      plan_flag(0, $sformatf("read after rst_n %0d cycles behind a clip", 1 + 10 * round));
      drain();
    end
    $display("clip flag: 0 after a reset 1 to 31 cycles behind the clip, before and after it lands");
    if (flag_plan_q.size() != 0) fail($sformatf("%0d directed clip flag reads not made", flag_plan_q.size()));
  endtask

  // Pick the run
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "partition";
    if (test != "partition") begin
      $display("BENCH FAIL: no run named %s", test);
      $finish;
    end
    $display("partition test, rst_n low for the first 4 cycles");
    while (reset_left > 0) @(posedge clk);
    wait_cycles(2);
    checks_on = 1;
    load_all();
    clip_edges();
    random_traffic(800, 1);
    $display("random slots with writes: %0d samples and %0d readbacks checked", samples_checked,
             readbacks_checked);
    reset_sweep();
    random_traffic(300, 0);
    read_all();
    if (split_pairs() < SPLIT_PAIRS_MIN)
      fail($sformatf("checked samples used %0d addresses with distinct halves, fewer than %0d", split_pairs(),
                     SPLIT_PAIRS_MIN));
    $display("summary: %0d errors, %0d samples, %0d readbacks, %0d edge sums, %0d directed clip flags,",
             errors, samples_checked, readbacks_checked, edges_checked, flags_checked);
    $display("  %0d single-tap writes and %0d reset cycles checked", single_writes, reset_cycles_checked);
    $display("seg_out checked in %0d slots, %0d samples checked with seg_in not equal to the own segment,",
             segments_checked, split_samples);
    $display("  %0d of the 240 such address pairs", split_pairs());
    $display("reference outputs clamped: %0d above %0d, %0d below %0d", clamped_high, OUT_MAX, clamped_low,
             OUT_MIN);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
