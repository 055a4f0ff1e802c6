// Lockstep bench of the partition

`timescale 1ns/100ps

module lockstep_path_tb;

  import lockstep_pkg::*;

  localparam int PERIOD = 10;
  localparam int REPORT_LIMIT = 12;
  localparam int WRITE_BURST = 8;
  localparam int WRITE_OFFSETS = WRITE_BURST + 4;
  localparam int READ_BURST = 4;
  localparam int READ_OFFSETS = READ_BURST + 8;

  // Partition port cycles of a slot, counted from its sample
  localparam int THR_CYCLE = 8;
  localparam int CFG_CYCLE = 10;
  localparam int SEG_IN_CYCLE = 11;

  // Slot kinds
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_SAMPLE = 1;
  localparam int SLOT_THR = 2;
  localparam int SLOT_CFG = 3;

  // Inputs, shared by both copies
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        thr_valid;
  logic        thr_write;
  logic [3:0]  thr_index;
  logic [11:0] thr_data;
  logic        cfg_valid;
  logic        cfg_write;
  logic        cfg_pair;
  logic [7:0]  cfg_addr;
  logic [95:0] cfg_data;
  logic [3:0]  seg_in;

  // Outputs of the reference
  logic [3:0]  ref_scan_out;
  logic [3:0]  ref_seg_out;
  logic        ref_out_valid;
  logic [15:0] ref_out_i;
  logic [15:0] ref_out_q;
  logic        ref_rb_valid;
  logic [95:0] ref_rb_data;

  // Outputs of the candidate
  logic [3:0]  cand_scan_out;
  logic [3:0]  cand_seg_out;
  logic        cand_out_valid;
  logic [15:0] cand_out_i;
  logic [15:0] cand_out_q;
  logic        cand_rb_valid;
  logic [95:0] cand_rb_data;

  // Release 1.3, prefixed
  ref_dpd_path u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (ref_scan_out),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .thr_valid (thr_valid),
    .thr_write (thr_write),
    .thr_index (thr_index),
    .thr_data  (thr_data),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_pair  (cfg_pair),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .seg_out   (ref_seg_out),
    .seg_in    (seg_in),
    .out_valid (ref_out_valid),
    .out_i     (ref_out_i),
    .out_q     (ref_out_q),
    .rb_valid  (ref_rb_valid),
    .rb_data   (ref_rb_data)
  );

  // Release under test
  dpd_path u_candidate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (cand_scan_out),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .thr_valid (thr_valid),
    .thr_write (thr_write),
    .thr_index (thr_index),
    .thr_data  (thr_data),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_pair  (cfg_pair),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .seg_out   (cand_seg_out),
    .seg_in    (seg_in),
    .out_valid (cand_out_valid),
    .out_i     (cand_out_i),
    .out_q     (cand_out_q),
    .rb_valid  (cand_rb_valid),
    .rb_data   (cand_rb_data)
  );

  // Watch the reference's SRAMs for same-word hazards
  lockstep_sram_watch u_watch_0 (
    .clk(clk), .enable(u_reference.u_memory.g_tap[0].memory_enable),
    .write_enable(u_reference.u_memory.g_tap[0].write_enable),
    .address(u_reference.u_memory.g_tap[0].address),
    .tap_read(u_reference.u_memory.g_tap[0].term_access));
  lockstep_sram_watch u_watch_1 (
    .clk(clk), .enable(u_reference.u_memory.g_tap[1].memory_enable),
    .write_enable(u_reference.u_memory.g_tap[1].write_enable),
    .address(u_reference.u_memory.g_tap[1].address),
    .tap_read(u_reference.u_memory.g_tap[1].term_access));

  // Run state
  int cycle;
  int compare_from;
  int compared;
  int mismatches;
  int reported;
  bit running;

  // Coverage counters
  int count_workload;
  int count_samples;
  int count_gaps;
  int count_gap_patterns;
  int count_thr_write;
  int count_thr_read;
  int count_index_15;
  int count_coef_write;
  int count_coef_read;
  int count_load_256;
  int count_mixed_1024;
  int count_hazard_runs;
  int count_thr_write_in_run;
  int count_coef_read_after_write;
  int count_thr_read_after_write;
  int count_read_before_write;
  int count_write_after_write;
  int count_reset_write[];
  int count_reset_read[];
  int count_quiet_resets;
  int count_busy_resets;
  int count_reset_minimum;
  int count_reset_longer;
  int count_sample_after_reset;
  int count_request_after_reset;
  int count_outputs;
  int count_readbacks;
  int count_clips;
  int count_clip_reported;

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Report a difference between the copies
  function automatic void check_port(string name, logic [95:0] reference, logic [95:0] candidate, string when);
    if (reference !== candidate) begin
      mismatches++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        $display("LOCKSTEP MISMATCH cycle %0d (%s) port %s: reference %0h candidate %0h", cycle, when, name,
                 reference, candidate);
      end
    end
  endfunction

  function automatic void compare_outputs(string when);
    if (cycle < compare_from) return;
    compared++;
    check_port("scan_out", 96'(ref_scan_out), 96'(cand_scan_out), when);
    check_port("seg_out", 96'(ref_seg_out), 96'(cand_seg_out), when);
    check_port("out_valid", 96'(ref_out_valid), 96'(cand_out_valid), when);
    check_port("out_i", 96'(ref_out_i), 96'(cand_out_i), when);
    check_port("out_q", 96'(ref_out_q), 96'(cand_out_q), when);
    check_port("rb_valid", 96'(ref_rb_valid), 96'(cand_rb_valid), when);
    check_port("rb_data", ref_rb_data, cand_rb_data, when);
    if (reported >= REPORT_LIMIT) finish_run();
  endfunction

  // Compare twice a cycle: after the inputs change, and just before the edge
  initial begin
    forever begin
      @(posedge clk);
      #4;
      if (running) compare_outputs("after the inputs");
      #5;
      if (running) compare_outputs("before the edge");
    end
  end

  // Count outputs, clips and readbacks of the reference
  always @(posedge clk) begin
    if (running) begin
      if (ref_out_valid === 1'b1) count_outputs++;
      if (ref_rb_valid === 1'b1) count_readbacks++;
      if (u_reference.output_clip === 1'b1) count_clips++;
      if (u_reference.u_memory.threshold_take === 1'b1 && u_reference.u_memory.clip_flag === 1'b1)
        count_clip_reported++;
    end
  end

  // Slot schedule, kept for the cycles in which each slot's requests reach the ports
  int        slot_kind [16];
  bit [15:0] slot_i [16];
  bit [15:0] slot_q [16];
  bit        slot_write [16];
  bit [3:0]  slot_index [16];
  bit [11:0] slot_threshold [16];
  bit [7:0]  slot_address [16];
  bit [95:0] slot_data [16];
  bit [3:0]  slot_sibling [16];
  bit        slot_hazard [16];

  // The next slot, filled in by the phases
  int        next_kind;
  bit [15:0] next_i;
  bit [15:0] next_q;
  bit        next_write;
  bit [3:0]  next_index;
  bit [11:0] next_threshold;
  bit [7:0]  next_address;
  bit [95:0] next_data;
  bit [3:0]  next_sibling;
  bit        next_hazard;

  // Reset of the partition, asserted and released at clock edges
  int reset_at;
  int reset_length;
  int reset_low_edges;
  bit reset_low;
  bit reset_quiet;
  int reset_released;

  function automatic bit plan_reset(int delay, int length);
    if (reset_low || reset_at >= 0) return 0;
    reset_at = cycle + delay;
    reset_length = length;
    reset_quiet = chance(50);
    if (reset_quiet) count_quiet_resets++;
    else count_busy_resets++;
    if (length == 2) count_reset_minimum++;
    else count_reset_longer++;
    return 1;
  endfunction

  task automatic step_reset();
    if (reset_low && reset_low_edges >= reset_length) begin
      rst_n = 1'b1;
      reset_low = 0;
      reset_released = cycle;
    end else if (!reset_low && reset_at >= 0 && cycle >= reset_at) begin
      rst_n = 1'b0;
      reset_low = 1;
      reset_low_edges = 0;
      reset_at = -1;
    end
  endtask

  // Drive the ports for this cycle from the slot schedule
  // A quiet reset holds every valid low as the top does, and a busy one keeps the schedule
  // running, which the partition must drop.
  task automatic drive_ports();
    int now;
    int thr_slot;
    int cfg_slot;
    int seg_slot;
    bit hold;
    now = cycle % 16;
    thr_slot = (cycle + 16 - THR_CYCLE) % 16;
    cfg_slot = (cycle + 16 - CFG_CYCLE) % 16;
    seg_slot = (cycle + 16 - SEG_IN_CYCLE) % 16;
    hold = reset_low && reset_quiet;

    // Put a sample into the first cycle after a reset
    if (cycle == reset_released && next_kind == SLOT_IDLE) next_kind = SLOT_SAMPLE;
    slot_kind[now] = next_kind;
    slot_i[now] = next_i;
    slot_q[now] = next_q;
    slot_write[now] = next_write;
    slot_index[now] = next_index;
    slot_threshold[now] = next_threshold;
    slot_address[now] = next_address;
    slot_data[now] = next_data;
    slot_sibling[now] = next_sibling;
    slot_hazard[now] = next_hazard;

    // Sample of this slot
    smp_valid = slot_kind[now] == SLOT_SAMPLE && !hold;
    smp_i = slot_i[now];
    smp_q = slot_q[now];
    if (slot_kind[now] == SLOT_SAMPLE) count_samples++;

    // Threshold request of the slot eight cycles back
    thr_valid = slot_kind[thr_slot] == SLOT_THR && !hold;
    if (slot_kind[thr_slot] == SLOT_THR) begin
      thr_write = slot_write[thr_slot];
      thr_index = slot_index[thr_slot];
      thr_data = slot_threshold[thr_slot];
    end else {thr_write, thr_index, thr_data} = 17'($urandom());

    // Coefficient request of the slot ten cycles back
    // A hazard request takes the word that the samples around it read: the own segment from
    // the reference's seg_out, the sibling segment from the schedule.
    cfg_valid = slot_kind[cfg_slot] == SLOT_CFG && !hold;
    if (slot_kind[cfg_slot] == SLOT_CFG) begin
      cfg_write = slot_write[cfg_slot];
      cfg_pair = 1'b0;
      cfg_addr = slot_hazard[cfg_slot] ? {ref_seg_out, slot_sibling[cfg_slot]} : slot_address[cfg_slot];
      cfg_data = slot_data[cfg_slot];
    end else {cfg_write, cfg_pair, cfg_addr, cfg_data} = {$urandom(), $urandom(), $urandom(), $urandom()};

    // Sibling segment of the slot eleven cycles back
    seg_in = slot_sibling[seg_slot];

    // Count accesses in the first cycle after a reset
    if (cycle == reset_released) begin
      if (smp_valid) count_sample_after_reset++;
      if (thr_valid || cfg_valid) count_request_after_reset++;
    end
  endtask

  // Advance one cycle with the next slot
  task automatic send();
    @(posedge clk);
    cycle++;
    if (reset_low && rst_n === 1'b0) reset_low_edges++;
    #1;
    step_reset();
    drive_ports();
    scan_in = 4'($urandom());
  endtask

  // Slot makers
  task automatic send_sample();
    next_kind = SLOT_SAMPLE;
    next_i = random_component();
    next_q = random_component();
    next_sibling = 4'($urandom());
    next_hazard = 0;
    send();
  endtask

  task automatic send_idle();
    next_kind = SLOT_IDLE;
    next_i = 16'($urandom());
    next_q = 16'($urandom());
    next_sibling = 4'($urandom());
    next_hazard = 0;
    send();
  endtask

  task automatic send_threshold(bit write, bit [3:0] index, bit [11:0] value);
    next_kind = SLOT_THR;
    next_i = 16'($urandom());
    next_q = 16'($urandom());
    next_write = write;
    next_index = index;
    next_threshold = value;
    next_sibling = 4'($urandom());
    next_hazard = 0;
    if (index == 4'd15) count_index_15++;
    else if (write) count_thr_write++;
    else count_thr_read++;
    send();
  endtask

  bit [3:0] run_sibling;

  task automatic send_coefficient(bit write, bit [7:0] address, bit hazard);
    next_kind = SLOT_CFG;
    next_i = 16'($urandom());
    next_q = 16'($urandom());
    next_write = write;
    next_address = address;
    next_data = write ? {random_word(), random_word()} : {$urandom(), $urandom(), $urandom()};
    next_sibling = hazard ? run_sibling : 4'($urandom());
    next_hazard = hazard;
    if (write) count_coef_write++;
    else count_coef_read++;
    send();
  endtask

  task automatic send_config();
    int pick;
    pick = $urandom_range(9, 0);
    if (pick < 2) send_threshold(1, 4'($urandom_range(14, 0)), 12'($urandom()));
    else if (pick < 4) send_threshold(0, 4'($urandom_range(14, 0)), 12'($urandom()));
    else if (pick == 4) send_threshold(1'($urandom()), 4'd15, 12'($urandom()));
    else if (pick < 7) send_coefficient(1, 8'($urandom()), 0);
    else send_coefficient(0, 8'($urandom()), 0);
  endtask

  // Replay one path's share of the workload case
  // Configuration beats of other paths and malformed beats leave their slot empty.
  logic [131:0] stimulus [$];

  task automatic replay_workload(string file_name, int path);
    logic [131:0] line;
    bit [3:0] operation;
    read_stimulus_or_fail(file_name);
    for (int i = 0; i < stimulus.size(); i++) begin
      line = stimulus[i];
      operation = line[127:124];
      next_i = line[32*path +: 16];
      next_q = line[32*path + 16 +: 16];
      next_sibling = 4'($urandom());
      next_hazard = 0;
      next_kind = SLOT_IDLE;
      if (line[129] && !line[128]) next_kind = SLOT_SAMPLE;
      if (line[129] && line[128] && line[123:122] == 2'(path)) begin
        if ((operation == OP_THR_WRITE || operation == OP_THR_READ) && line[99:96] != 4'd15) begin
          next_kind = SLOT_THR;
          next_write = operation == OP_THR_WRITE;
          next_index = line[99:96];
          next_threshold = line[11:0];
        end
        if ((operation == OP_COEF_WRITE || operation == OP_COEF_READ) && !line[121]) begin
          next_kind = SLOT_CFG;
          next_write = operation == OP_COEF_WRITE;
          next_address = line[103:96];
          next_data = line[95:0];
        end
      end
      @(posedge clk);
      cycle++;
      #1;
      rst_n = line[130];
      drive_ports();
      scan_in = 4'($urandom());
      count_workload++;
    end
  endtask

  task automatic read_stimulus_or_fail(string file_name);
    if (!read_stimulus(file_name, stimulus)) $fatal(1);
  endtask

  // Random samples with random gaps and requests at random spacing
  task automatic random_traffic(int cycles, int resets_per_thousand);
    int run;
    bit gap;
    int config_percent;
    config_percent = $urandom_range(12, 1);
    gap = 0;
    run = 0;
    for (int i = 0; i < cycles; i++) begin
      if (run == 0) begin
        gap = !gap;
        run = gap ? $urandom_range(chance(20) ? 40 : 6, 1) : $urandom_range(chance(20) ? 400 : 60, 1);
        if (gap) count_gaps++;
      end
      run--;
      if ($urandom_range(999, 0) < resets_per_thousand) begin
        void'(plan_reset($urandom_range(3, 0), random_reset_length()));
      end
      if (chance(config_percent)) repeat ($urandom_range(chance(10) ? 8 : 1, 1)) send_config();
      else if (gap) send_idle();
      else send_sample();
    end
  endtask

  // Periodic patterns of samples and gaps, each period from 2 to 20 cycles
  task automatic gap_patterns();
    for (int length = 1; length <= 19; length++) begin
      repeat (3) begin
        send_sample();
        repeat (length) send_idle();
      end
      repeat (3) begin
        repeat (length) send_sample();
        send_idle();
      end
      repeat (3) begin
        repeat (length) send_sample();
        send_config();
      end
      count_gap_patterns++;
    end
  endtask

  // Load every threshold and word back to back
  task automatic load_all();
    for (int k = 0; k < 15; k++) send_threshold(1, 4'(k), 12'($urandom()));
    for (int a = 0; a < 256; a++) send_coefficient(1, 8'(a), 0);
    count_load_256++;
    repeat (40) send_sample();
  endtask

  task automatic mixed_configuration();
    for (int i = 0; i < 1024; i++) send_config();
    count_mixed_1024++;
    repeat (40) send_sample();
  endtask

  // Write the word that the surrounding samples read
  task automatic write_hazard();
    bit [15:0] value_i;
    bit [15:0] value_q;
    bit [3:0] sibling;
    int pick;
    value_i = random_component();
    value_q = random_component();
    sibling = 4'($urandom());
    run_sibling = sibling;
    repeat (16) send_run_sample(value_i, value_q, sibling);
    pick = $urandom_range(5, 0);
    count_hazard_runs++;
    if (pick == 1) begin
      send_coefficient(0, 0, 1);
      count_read_before_write++;
    end
    send_coefficient(1, 0, 1);
    if (pick == 2) begin
      send_coefficient(1, 0, 1);
      count_write_after_write++;
    end
    if (pick == 2 || pick == 3) begin
      send_coefficient(0, 0, 1);
      count_coef_read_after_write++;
    end
    repeat ($urandom_range(6, 1)) send_run_sample(value_i, value_q, sibling);
    if (pick == 4) begin
      send_coefficient(0, 0, 1);
      repeat (3) send_run_sample(value_i, value_q, sibling);
    end
    if (pick == 5) begin
      send_threshold(1, 4'($urandom_range(14, 0)), 12'($urandom()));
      count_thr_write_in_run++;
      repeat (4) send_run_sample(value_i, value_q, sibling);
    end
  endtask

  task automatic send_run_sample(bit [15:0] value_i, bit [15:0] value_q, bit [3:0] sibling);
    next_kind = SLOT_SAMPLE;
    next_i = value_i;
    next_q = value_q;
    next_sibling = sibling;
    next_hazard = 0;
    send();
  endtask

  // Read right after a write to the same place
  task automatic read_after_write();
    bit [7:0] address;
    bit [3:0] index;
    address = 8'($urandom());
    index = 4'($urandom_range(14, 0));
    repeat ($urandom_range(4, 0)) send_sample();
    if (chance(50)) begin
      send_coefficient(1, address, 0);
      send_coefficient(0, address, 0);
      count_coef_read_after_write++;
    end else begin
      send_threshold(1, index, 12'($urandom()));
      send_threshold(0, index, 12'($urandom()));
      count_thr_read_after_write++;
    end
    repeat ($urandom_range(4, 0)) send_sample();
  endtask

  // Reset in one cycle of a write burst at the coefficient port, then read the burst back
  task automatic reset_in_write(int offset);
    bit [7:0] addresses [WRITE_BURST];
    repeat ($urandom_range(12, 4)) send_sample();
    if (plan_reset(1 + CFG_CYCLE + offset, random_reset_length())) count_reset_write[offset]++;
    for (int i = 0; i < WRITE_BURST; i++) begin
      addresses[i] = 8'($urandom());
      send_coefficient(1, addresses[i], 0);
    end
    while (reset_at >= 0 || reset_low) begin
      if (chance(50)) send_sample();
      else send_config();
    end
    for (int i = 0; i < WRITE_BURST; i++) send_coefficient(0, addresses[i], 0);
    repeat (20) send_sample();
  endtask

  // Reset in one cycle of a read's way to the readback port
  task automatic reset_in_read(int offset);
    repeat ($urandom_range(12, 4)) send_sample();
    if (plan_reset(1 + THR_CYCLE + offset, random_reset_length())) count_reset_read[offset]++;
    for (int i = 0; i < READ_BURST; i++) begin
      if (chance(50)) send_threshold(0, 4'($urandom_range(15, 0)), 12'($urandom()));
      else send_coefficient(0, 8'($urandom()), 0);
    end
    while (reset_at >= 0 || reset_low) send_sample();
    repeat (20) send_sample();
  endtask

  // Report coverage and the verdict
  int zero_counts;

  function automatic void count_line(string name, int count);
    $display("  %s %0d", pad(name), count);
    if (count == 0) zero_counts++;
  endfunction

  function automatic void count_bins(string name, int counts[]);
    int least;
    int hit;
    least = counts[0];
    hit = 0;
    for (int i = 0; i < counts.size(); i++) begin
      if (counts[i] > 0) hit++;
      if (counts[i] < least) least = counts[i];
    end
    $display("  %s %0d of %0d offsets, fewest %0d", pad(name), hit, counts.size(), least);
    if (least == 0) zero_counts++;
  endfunction

  function automatic void finish_run();
    running = 0;
    zero_counts = 0;
    $display("coverage after %0d cycles:", cycle);
    count_line("workload cycles replayed", count_workload);
    count_line("sample slots", count_samples);
    count_line("gaps in the sample stream", count_gaps);
    count_line("periodic gap patterns", count_gap_patterns);
    count_line("threshold writes", count_thr_write);
    count_line("threshold reads", count_thr_read);
    count_line("threshold requests of index 15", count_index_15);
    count_line("coefficient writes", count_coef_write);
    count_line("coefficient reads", count_coef_read);
    count_line("back-to-back loads of 256 words", count_load_256);
    count_line("back-to-back runs of 1024 requests", count_mixed_1024);
    count_line("same-word runs", count_hazard_runs);
    count_line("tap 0 read of a word just before its write", u_watch_0.tap_read_before_write);
    count_line("tap 0 read of a word just after its write", u_watch_0.tap_read_after_write);
    count_line("tap 1 read of a word just before its write", u_watch_1.tap_read_before_write);
    count_line("tap 1 read of a word just after its write", u_watch_1.tap_read_after_write);
    count_line("SRAM readback just after a write of the word", u_watch_0.config_read_after_write);
    count_line("threshold write inside a same-word run", count_thr_write_in_run);
    count_line("coefficient read right after its write", count_coef_read_after_write);
    count_line("threshold read right after its write", count_thr_read_after_write);
    count_line("coefficient read right before its write", count_read_before_write);
    count_line("two writes of one word back to back", count_write_after_write);
    count_bins("reset in each cycle of a write burst", count_reset_write);
    count_bins("reset in each cycle of a readback", count_reset_read);
    count_line("quiet resets", count_quiet_resets);
    count_line("resets with the schedule running", count_busy_resets);
    count_line("resets of the minimum length, 2 cycles", count_reset_minimum);
    count_line("longer resets", count_reset_longer);
    count_line("sample in the first cycle after a reset", count_sample_after_reset);
    count_line("request in the first cycle after a reset", count_request_after_reset);
    count_line("output samples", count_outputs);
    count_line("clipped output samples", count_clips);
    count_line("readbacks", count_readbacks);
    count_line("clip flags reported", count_clip_reported);
    $display("compared every output port at %0d points from cycle %0d", compared, compare_from);
    if (mismatches > 0) $display("LOCKSTEP FAIL: %0d mismatching port values", mismatches);
    if (zero_counts > 0) $display("LOCKSTEP FAIL: %0d coverage counts are zero", zero_counts);
    if (compared == 0) $display("LOCKSTEP FAIL: nothing was compared");
    if (mismatches > 0 || zero_counts > 0 || compared == 0) $fatal(1);
    $display("LOCKSTEP PASS");
    $finish;
  endfunction

  // Main sequence
  initial begin
    int seed;
    int path;
    string workload;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("compare_from=%d", compare_from)) compare_from = 0;
    if (!$value$plusargs("workload=%s", workload)) begin
      $display("LOCKSTEP FAIL: no +workload=FILE");
      $fatal(1);
    end
    void'($urandom(seed));
    path = $urandom_range(3, 0);
    count_reset_write = new[WRITE_OFFSETS];
    count_reset_read = new[READ_OFFSETS];
    $display("lockstep partition: seed %0d, workload of path %0d, comparing from cycle %0d", seed, path,
             compare_from);

    // Start in reset with every slot empty
    for (int s = 0; s < 16; s++) slot_kind[s] = SLOT_IDLE;
    reset_at = -1;
    reset_low = 0;
    reset_released = -10;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    {smp_valid, thr_valid, cfg_valid} = '0;
    {smp_i, smp_q, thr_write, thr_index, thr_data, cfg_write, cfg_pair, cfg_addr, cfg_data, seg_in} = '0;
    cycle = 0;
    running = 1;

    $display("phase: workload replay");
    replay_workload(workload, path);

    $display("phase: back-to-back loads, cycle %0d", cycle);
    load_all();
    mixed_configuration();

    $display("phase: random traffic, cycle %0d", cycle);
    random_traffic(8000, 0);
    gap_patterns();

    $display("phase: same-word hazards and reads after writes, cycle %0d", cycle);
    for (int i = 0; i < 120; i++) begin
      write_hazard();
      read_after_write();
      if (chance(30)) random_traffic($urandom_range(20, 1), 0);
    end

    // Sweep each reset twice, with random lengths
    for (int pass = 0; pass < 2; pass++) begin
      $display("phase: reset in each cycle of a write burst, cycle %0d", cycle);
      for (int offset = 0; offset < WRITE_OFFSETS; offset++) reset_in_write(offset);

      $display("phase: reset in each cycle of a readback, cycle %0d", cycle);
      for (int offset = 0; offset < READ_OFFSETS; offset++) reset_in_read(offset);
    end

    $display("phase: random resets in random traffic, cycle %0d", cycle);
    random_traffic(12000, 8);

    $display("phase: drain, cycle %0d", cycle);
    random_traffic(200, 0);
    repeat (40) send_idle();
    finish_run();
  end

endmodule
