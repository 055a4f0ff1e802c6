// Three-tap top-level testbench
`timescale 1ns/1ps

module dpd_top_tb;
  import dpd_ref_pkg::*;

  // The interface's sample latency, used only to place expectations.
  // The figures measure the latency from the ports instead.
  localparam int LATENCY = 26;
  localparam int MAX_LINES = 20000;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 60000;

  // Keep a threshold write in flight this many cycles after its edge
  localparam int WRITE_SPAN = 16;

  localparam int SUSTAINED = 2000;
  localparam int EARLY_END_TRIALS = 72;

  localparam int AW_WIDTH = 57;
  localparam int W_WIDTH = 73;
  localparam int B_WIDTH = 6;

  localparam bit [1:0] BURST_FIXED = 2'd0;
  localparam bit [1:0] BURST_INCR = 2'd1;
  localparam bit [1:0] BURST_WRAP = 2'd2;

  // Ways to end a burst early
  localparam int END_SAMPLE = 0;
  localparam int END_THR_WRITE = 1;
  localparam int END_THR_READ = 2;
  localparam int END_COEF_WRITE = 3;
  localparam int END_COEF_READ = 4;
  localparam int END_BURST = 5;
  localparam int END_MALFORMED = 6;
  localparam int END_RESET = 7;
  localparam int END_NONE = 8;

  typedef struct packed {
    bit valid;
    bit is_config;
    bit [127:0] data;
    int tag;
  } beat_t;

  typedef struct packed {
    int cycle;
    bit [127:0] data;
  } stamped_t;

  typedef struct packed {
    int cycle;
    bit [W_WIDTH-1:0] payload;
  } transfer_t;

  // Design ports
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic cfr_valid;
  logic cfr_config;
  logic [127:0] cfr_data;
  logic dac_valid;
  logic dac_config;
  logic [127:0] dac_data;

  logic [3:0] s_axi_awid;
  logic [31:0] s_axi_awaddr;
  logic [7:0] s_axi_awlen;
  logic [2:0] s_axi_awsize;
  logic [1:0] s_axi_awburst;
  logic s_axi_awlock;
  logic [3:0] s_axi_awcache;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [63:0] s_axi_wdata;
  logic [7:0] s_axi_wstrb;
  logic s_axi_wlast;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [3:0] s_axi_bid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;

  logic [3:0] m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awlock;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;

  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Channel payloads
  logic [AW_WIDTH-1:0] s_aw_payload;
  logic [W_WIDTH-1:0] s_w_payload;
  logic [B_WIDTH-1:0] s_b_payload;
  logic [AW_WIDTH-1:0] m_aw_payload;
  logic [W_WIDTH-1:0] m_w_payload;
  logic [B_WIDTH-1:0] m_b_payload;

  assign {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache,
          s_axi_awprot} = s_aw_payload;
  assign {s_axi_wdata, s_axi_wstrb, s_axi_wlast} = s_w_payload;
  assign s_b_payload = {s_axi_bid, s_axi_bresp};
  assign m_aw_payload = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                         m_axi_awcache, m_axi_awprot};
  assign m_w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
  assign {m_axi_bid, m_axi_bresp} = m_b_payload;

  dpd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .cfr_valid(cfr_valid),
    .cfr_config(cfr_config),
    .cfr_data(cfr_data),
    .dac_valid(dac_valid),
    .dac_config(dac_config),
    .dac_data(dac_data),
    .s_axi_awid(s_axi_awid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awlen(s_axi_awlen),
    .s_axi_awsize(s_axi_awsize),
    .s_axi_awburst(s_axi_awburst),
    .s_axi_awlock(s_axi_awlock),
    .s_axi_awcache(s_axi_awcache),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wlast(s_axi_wlast),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awlock(m_axi_awlock),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Handshake rules on both sides
  logic bus_checks;

  axi_channel_check #(.NAME("s_axi AW"), .WIDTH(AW_WIDTH), .DESIGN_VALID(1'b0)) u_check_s_aw (
    .clk(clk), .bus_rst_n(axi_rst_n), .enable(bus_checks),
    .valid(s_axi_awvalid), .ready(s_axi_awready), .payload(s_aw_payload));
  axi_channel_check #(.NAME("s_axi W"), .WIDTH(W_WIDTH), .DESIGN_VALID(1'b0)) u_check_s_w (
    .clk(clk), .bus_rst_n(axi_rst_n), .enable(bus_checks),
    .valid(s_axi_wvalid), .ready(s_axi_wready), .payload(s_w_payload));
  axi_channel_check #(.NAME("s_axi B"), .WIDTH(B_WIDTH), .DESIGN_VALID(1'b1)) u_check_s_b (
    .clk(clk), .bus_rst_n(axi_rst_n), .enable(bus_checks),
    .valid(s_axi_bvalid), .ready(s_axi_bready), .payload(s_b_payload));
  axi_channel_check #(.NAME("m_axi AW"), .WIDTH(AW_WIDTH), .DESIGN_VALID(1'b1)) u_check_m_aw (
    .clk(clk), .bus_rst_n(axi_rst_n), .enable(bus_checks),
    .valid(m_axi_awvalid), .ready(m_axi_awready), .payload(m_aw_payload));
  axi_channel_check #(.NAME("m_axi W"), .WIDTH(W_WIDTH), .DESIGN_VALID(1'b1)) u_check_m_w (
    .clk(clk), .bus_rst_n(axi_rst_n), .enable(bus_checks),
    .valid(m_axi_wvalid), .ready(m_axi_wready), .payload(m_w_payload));
  axi_channel_check #(.NAME("m_axi B"), .WIDTH(B_WIDTH), .DESIGN_VALID(1'b0)) u_check_m_b (
    .clk(clk), .bus_rst_n(axi_rst_n), .enable(bus_checks),
    .valid(m_axi_bvalid), .ready(m_axi_bready), .payload(m_b_payload));

  // Run state
  string test_name;
  string cases_dir;
  string case_name;
  real period;
  real half;
  int cycle;
  bit strobed;
  int errors;
  bit checks_on;
  bit finishing;
  event driven;

  dpd_ref model;
  expect_t expected[int];
  bit [31:0] read_header[int];
  int release_cycle;
  int fall_cycle;
  int axi_release_cycle;
  stamped_t recent_writes[$];

  // Stream traffic
  beat_t beat_q[$];
  bit traffic_on;
  int idle_pct;
  int read_pct;
  bit [11:0] thr_value[PATHS][15];
  bit capture_on;
  bit [127:0] captured[$];
  stamped_t readbacks[$];
  int sample_outputs;
  int read_outputs;
  int next_tag;
  int tag_edge[int];
  int payload_patterns[8];

  // Coefficient set as the bench wrote it, and as read back
  bit [47:0] image[WORDS];
  bit [47:0] got_word[WORDS];
  bit got_known[WORDS];

  // Vector replay
  logic [131:0] stim_mem[MAX_LINES];
  logic [131:0] expect_mem[MAX_LINES];
  bit replay_on;
  bit replay_vectors;
  bit cross_check;
  int replay_lines;
  int replay_base;
  int replay_checks;
  int replay_mismatches;
  int cross_checks;

  // Port measurements
  int sample_in_q[$];
  stamped_t read_in_q[$];
  bit sample_out[int];
  int latency_min;
  int latency_max;
  int read_latency_min;
  int read_latency_max;
  int run_start;
  int run_length;
  int window_start;
  int window_end;
  int load_first;
  int load_last;

  // Bus agents
  bit bus_on;
  int aw_rate;
  int w_rate;
  int bready_rate;
  int awready_rate;
  int wready_rate;
  int bvalid_rate;
  bit single_beats;
  int forced_length;
  bit [AW_WIDTH-1:0] aw_todo[$];
  bit [W_WIDTH-1:0] w_todo[$];
  bit [B_WIDTH-1:0] b_todo[$];
  bit aw_taken;
  bit w_taken;
  bit b_taken;
  transfer_t aw_board[$];
  transfer_t w_board[$];
  transfer_t b_board[$];
  bit [AW_WIDTH-1:0] m_bursts[$];
  int m_burst_beats[$];
  int m_beats;
  int bursts_sent;
  int data_bursts_sent;
  int w_ahead_cycles;
  int burst_types[4];
  int long_bursts;
  int responses_back;
  int first_handshake[6];
  bit measure_on;
  int measure_cycles;
  int handshakes[6];
  int bus_latency_max;
  int bus_latency_count;
  int bus_transfers;

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic bit [47:0] random_word();
    bit [11:0] gain_i;
    bit [11:0] gain_q;
    bit [11:0] offset_i;
    bit [11:0] offset_q;
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 8) return {$urandom(), 16'($urandom())};
    gain_i = 12'(1024 + int'($urandom_range(400, 0)) - 200);
    gain_q = 12'(int'($urandom_range(300, 0)) - 150);
    offset_i = 12'(int'($urandom_range(40, 0)) - 20);
    offset_q = 12'(int'($urandom_range(40, 0)) - 20);
    if (pick < 12) gain_i = 12'h7ff;
    return {offset_q, offset_i, gain_q, gain_i};
  endfunction

  // Memory taps get small gains and offsets, as a trained set has
  function automatic bit [47:0] tap_word(int tap);
    if (tap == 0 || chance(3)) return random_word();
    return {12'(int'($urandom_range(16, 0)) - 8), 12'(int'($urandom_range(16, 0)) - 8),
            12'(int'($urandom_range(240, 0)) - 120), 12'(int'($urandom_range(240, 0)) - 120)};
  endfunction

  // Give a new word that differs from the old one in both halves
  function automatic bit [47:0] changed_word(bit [47:0] old, bit any_bits);
    bit [47:0] word;
    word = any_bits ? {$urandom(), 16'($urandom())} : random_word();
    if (word[23:0] == old[23:0]) word[0] = !word[0];
    if (word[47:24] == old[47:24]) word[24] = !word[24];
    return word;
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

  function automatic beat_t sample_beat();
    beat_t beat;
    beat.valid = 1;
    beat.is_config = 0;
    beat.tag = 0;
    for (int lane = 0; lane < 4; lane++) beat.data[32*lane +: 32] = {random_component(), random_component()};
    return beat;
  endfunction

  // Samples of a crest-factor-reduced signal, with a few peaks at full scale
  function automatic beat_t workload_beat();
    beat_t beat;
    beat = sample_beat();
    for (int part = 0; part < 8; part++)
      if (!chance(3)) beat.data[16*part +: 16] = 16'(int'($urandom_range(24000, 0)) - 12000);
    return beat;
  endfunction

  function automatic beat_t config_beat(bit [127:0] data);
    beat_t beat;
    beat.valid = 1;
    beat.is_config = 1;
    beat.data = data;
    beat.tag = 0;
    return beat;
  endfunction

  // Idle slots carry random data and a random config bit
  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 0;
    beat.is_config = 1'($urandom());
    beat.data = {$urandom(), $urandom(), $urandom(), $urandom()};
    beat.tag = 0;
    return beat;
  endfunction

  function automatic beat_t payload_beat();
    beat_t beat;
    beat = config_beat({$urandom(), $urandom(), $urandom(), $urandom()});
    beat.data[127] = 1'b1;
    return beat;
  endfunction

  // Fill the ignored header bits with random values
  function automatic bit [127:0] stray_bits(bit [127:0] data);
    bit [127:0] result;
    result = data;
    case (data[127:124])
      OP_THR_WRITE, OP_THR_READ: begin
        result[121:100] = 22'($urandom());
        if (data[127:124] == OP_THR_WRITE) result[95:12] = {$urandom(), $urandom(), 20'($urandom())};
        else result[95:0] = {$urandom(), $urandom(), $urandom()};
      end
      OP_COEF_WRITE: begin
        result[120:104] = 17'($urandom());
        if (data[121]) result[95:48] = {$urandom(), 16'($urandom())};
      end
      OP_COEF_READ: begin
        result[120:104] = 17'($urandom());
        result[95:0] = {$urandom(), $urandom(), $urandom()};
      end
      OP_BURST: result[123:120] = 4'($urandom());
      default: ;
    endcase
    return result;
  endfunction

  // Malformed headers: bad operations, index 15 and burst headers that fail their checks
  function automatic bit [127:0] malformed_header(int variant);
    bit [127:0] data;
    int first;
    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    case (variant % 8)
      0: data[127:124] = 4'd0;
      1: data[127:124] = 4'd6;
      2: data[127:124] = 4'd7;
      3: data = thr_write_beat($urandom_range(3, 0), 15, $urandom());
      4: data = thr_read_beat($urandom_range(3, 0), 15);
      5: data[127:96] = burst_header($urandom_range(4095, 0), 0, '0, '0) >> 96;
      6: begin
        first = $urandom_range(WORDS - 1, 0);
        data[127:96] = burst_header(first, WORDS - first + $urandom_range(40, 1), '0, '0) >> 96;
      end
      default: data[127:96] = burst_header($urandom_range(4095, WORDS), $urandom_range(4095, 1), '0, '0) >> 96;
    endcase
    return data;
  endfunction

  function automatic beat_t read_beat();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 30) return config_beat(stray_bits(thr_read_beat($urandom_range(3, 0), $urandom_range(14, 0))));
    if (pick < 60) return config_beat(stray_bits(coef_read_beat($urandom_range(3, 0), 0, $urandom_range(255, 0))));
    if (pick < 90) return config_beat(stray_bits(coef_read_beat($urandom_range(3, 0), 1, $urandom_range(255, 0))));
    if (pick < 95) return config_beat(malformed_header($urandom_range(7, 0)));
    return payload_beat();
  endfunction

  function automatic beat_t traffic_beat();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < idle_pct) return idle_beat();
    if (pick < idle_pct + read_pct) return read_beat();
    return sample_beat();
  endfunction

  // Drive the stream for this cycle
  function automatic void drive_stream();
    beat_t beat;
    logic [131:0] line;
    if (replay_on) begin
      line = (cycle >= replay_base && cycle - replay_base < replay_lines) ? stim_mem[cycle - replay_base] : '0;
      rst_n = line[130];
      cfr_valid = line[129];
      cfr_config = line[128];
      cfr_data = line[127:0];
      return;
    end
    // Read the head and delete it, because Verilator 5.046 returns a stale value
    // when pop_front empties a queue of wide structs
    if (beat_q.size() > 0) begin
      beat = beat_q[0];
      beat_q.delete(0);
    end else if (traffic_on) beat = traffic_beat();
    else beat = idle_beat();
    if (beat.tag != 0) tag_edge[beat.tag] = cycle;
    cfr_valid = beat.valid;
    cfr_config = beat.is_config;
    cfr_data = beat.data;
  endfunction

  // Make a legal burst and queue its address and data
  function automatic void make_burst();
    bit [1:0] burst;
    bit [7:0] length;
    bit [2:0] size;
    bit [31:0] address;
    int bytes;
    int offset;
    int pick;
    bit [7:0] strobe;

    // Keep lengths legal for each type (AXI-Full Burst Transfers: A Complete Guide, sections 2 and 3)
    pick = $urandom_range(2, 0);
    burst = (pick == 0) ? BURST_FIXED : (pick == 1 || single_beats) ? BURST_INCR : BURST_WRAP;
    size = 3'($urandom_range(3, 0));
    if (forced_length >= 0) begin
      burst = BURST_INCR;
      length = 8'(forced_length);
      forced_length = -1;
    end else if (single_beats) length = 0;
    else if (burst == BURST_WRAP) length = 8'((2 << $urandom_range(3, 0)) - 1);
    else if (burst == BURST_FIXED) length = 8'($urandom_range(15, 0));
    else if (chance(5)) length = 8'($urandom_range(255, 16));
    else length = 8'($urandom_range(15, 0));

    // Keep INCR bursts inside one 4 KB page (the same guide, section 5)
    bytes = (int'(length) + 1) << size;
    address = $urandom();
    offset = int'(address[11:0]);
    if (burst == BURST_INCR && offset + bytes > 4096) offset = 4096 - bytes;
    if (burst != BURST_INCR || chance(50)) offset = offset & ~((1 << size) - 1);
    address[11:0] = 12'(offset);

    aw_todo.push_back({4'($urandom()), address, length, size, burst, 1'($urandom()), 4'($urandom()),
                       3'($urandom())});
    for (int beat = 0; beat <= int'(length); beat++) begin
      strobe = 8'($urandom());
      w_todo.push_back({$urandom(), $urandom(), strobe, beat == int'(length)});
    end
  endfunction

  // Drive the upstream master and the downstream slave
  function automatic void drive_bus();
    if (!axi_rst_n) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      m_axi_awready = 0;
      m_axi_wready = 0;
      m_axi_bvalid = 0;
      return;
    end

    while (bus_on && aw_todo.size() < 2 && w_todo.size() < 24) make_burst();

    if (aw_taken) s_axi_awvalid = 0;
    aw_taken = 0;
    if (!s_axi_awvalid) begin
      s_aw_payload = {$urandom(), $urandom()};
      if (aw_todo.size() > 0 && chance(aw_rate)) begin
        s_axi_awvalid = 1;
        s_aw_payload = aw_todo[0];
      end
    end

    if (w_taken) s_axi_wvalid = 0;
    w_taken = 0;
    if (!s_axi_wvalid) begin
      s_w_payload = {$urandom(), $urandom(), $urandom()};
      if (w_todo.size() > 0 && chance(w_rate)) begin
        s_axi_wvalid = 1;
        s_w_payload = w_todo[0];
      end
    end

    if (b_taken) m_axi_bvalid = 0;
    b_taken = 0;
    if (!m_axi_bvalid) begin
      m_b_payload = 6'($urandom());
      if (b_todo.size() > 0 && chance(bvalid_rate)) begin
        m_axi_bvalid = 1;
        m_b_payload = b_todo[0];
      end
    end

    s_axi_bready = chance(bready_rate);
    m_axi_awready = chance(awready_rate);
    m_axi_wready = chance(wready_rate);
  endfunction

  // Check the far side of one channel against its board
  function automatic void check_far_side(string name, int index, ref transfer_t board[$], input bit valid,
                                         input bit ready, input bit [W_WIDTH-1:0] payload);
    int latency;
    if (board.size() > 0 && board[0].cycle + 2 <= cycle) begin
      if (!valid) fail($sformatf("%s: transfer from edge %0d not offered by cycle %0d", name, board[0].cycle,
                                 cycle));
      else if (payload !== board[0].payload)
        fail($sformatf("%s: payload %h, expected %h from edge %0d", name, payload, board[0].payload,
                       board[0].cycle));
    end
    if (valid && (board.size() == 0 || board[0].cycle + 2 > cycle))
      fail($sformatf("%s: VALID with no transfer due (%0d waiting)", name, board.size()));
    if (valid && ready) begin
      if (first_handshake[index] < 0) first_handshake[index] = cycle;
      if (measure_on) handshakes[index]++;
      if (board.size() > 0) begin
        latency = cycle - board[0].cycle;
        if (measure_on) begin
          bus_latency_count++;
          if (latency > bus_latency_max) bus_latency_max = latency;
        end
        board.delete(0);
        bus_transfers++;
      end
    end
  endfunction

  function automatic void near_side(int index, ref transfer_t board[$], input bit valid, input bit ready,
                                    input bit [W_WIDTH-1:0] payload);
    if (valid && ready) begin
      if (first_handshake[index] < 0) first_handshake[index] = cycle;
      if (measure_on) handshakes[index]++;
      board.push_back('{cycle: cycle, payload: payload});
    end
  endfunction

  // Check the AXI4 burst rules of an address as it leaves (the same guide, sections 2, 3 and 5)
  function automatic void check_burst(bit [AW_WIDTH-1:0] aw, int beats);
    bit [31:0] address;
    bit [7:0] length;
    bit [2:0] size;
    bit [1:0] burst;
    int bytes;
    address = aw[52:21];
    length = aw[20:13];
    size = aw[12:10];
    burst = aw[9:8];
    bytes = (int'(length) + 1) << size;
    if (beats != int'(length) + 1) fail($sformatf("m_axi: burst of AWLEN %0d carried %0d W beats", length, beats));
    if (size > 3) fail($sformatf("m_axi: AWSIZE %0d on a 64-bit bus", size));
    if (burst == 2'd3) fail("m_axi: reserved burst type");
    if (burst == BURST_WRAP && !(length inside {1, 3, 7, 15})) fail($sformatf("m_axi: WRAP length %0d", length));
    if (burst == BURST_WRAP && (address & ((1 << size) - 1)) != 0) fail("m_axi: unaligned WRAP address");
    if (burst == BURST_FIXED && length > 15) fail($sformatf("m_axi: FIXED length %0d", length));
    if (burst == BURST_INCR && int'(address[11:0]) + bytes > 4096) fail("m_axi: INCR burst crosses 4 KB");
    burst_types[burst]++;
    if (length > 15) long_bursts++;
  endfunction

  // Sample both sides of the bus
  function automatic void sample_bus();
    if (!axi_rst_n) return;

    // Hold the READYs low until the cycle after edge k + 2
    if (cycle >= axi_release_cycle && cycle <= axi_release_cycle + 3) begin
      if (cycle <= axi_release_cycle + 2 && (s_axi_awready || s_axi_wready || m_axi_bready))
        fail($sformatf("bus: READY high in cycle %0d, reset released in cycle %0d", cycle, axi_release_cycle));
      if (cycle == axi_release_cycle + 3 && !(s_axi_awready && s_axi_wready && m_axi_bready))
        fail("bus: READY not high in the cycle after edge k + 2");
    end

    if (measure_on) measure_cycles++;
    near_side(0, aw_board, s_axi_awvalid, s_axi_awready, W_WIDTH'(s_aw_payload));
    near_side(1, w_board, s_axi_wvalid, s_axi_wready, s_w_payload);
    near_side(5, b_board, m_axi_bvalid, m_axi_bready, W_WIDTH'(m_b_payload));
    if (s_axi_awvalid && s_axi_awready) begin
      aw_taken = 1;
      aw_todo.delete(0);
      bursts_sent++;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      if (s_axi_wlast) data_bursts_sent++;
      w_taken = 1;
      w_todo.delete(0);
    end
    if (m_axi_bvalid && m_axi_bready) begin
      b_taken = 1;
      b_todo.delete(0);
    end

    // Downstream arrivals, and responses for finished bursts
    if (m_axi_awvalid && m_axi_awready) m_bursts.push_back(m_aw_payload);
    if (m_axi_wvalid && m_axi_wready) begin
      m_beats++;
      if (m_axi_wlast) begin
        m_burst_beats.push_back(m_beats);
        m_beats = 0;
      end
    end
    check_far_side("m_axi AW", 3, aw_board, m_axi_awvalid, m_axi_awready, W_WIDTH'(m_aw_payload));
    check_far_side("m_axi W", 4, w_board, m_axi_wvalid, m_axi_wready, m_w_payload);
    check_far_side("s_axi B", 2, b_board, s_axi_bvalid, s_axi_bready, W_WIDTH'(s_b_payload));
    if (s_axi_bvalid && s_axi_bready) responses_back++;
    if (data_bursts_sent > bursts_sent) w_ahead_cycles++;
    while (m_bursts.size() > 0 && m_burst_beats.size() > 0) begin
      check_burst(m_bursts[0], m_burst_beats[0]);
      b_todo.push_back({m_bursts[0][56:53], 2'($urandom())});
      m_bursts.delete(0);
      m_burst_beats.delete(0);
    end
  endfunction

  // Check the stream output of this cycle
  function automatic void sample_stream();
    expect_t want;
    logic [131:0] line;
    bit [31:0] sent;

    if (checks_on && !rst_n && dac_valid !== 1'b0) fail("dac_valid high while rst_n is low");
    if (checks_on && dac_valid === 1'b0 && (dac_config !== 1'b0 || dac_data !== '0))
      fail($sformatf("dac_config %b, dac_data %h while dac_valid is low", dac_config, dac_data));

    if (dac_valid === 1'b1 && dac_config === 1'b1) readbacks.push_back('{cycle: cycle, data: dac_data});
    if (capture_on && dac_valid === 1'b1 && dac_config === 1'b0) captured.push_back(dac_data);
    if (dac_valid === 1'b1) measure_output();

    if (replay_vectors) begin
      if (cycle < replay_base || cycle - replay_base >= replay_lines) return;
      line = expect_mem[cycle - replay_base];
      if (line[131]) begin
        replay_checks++;
        if (dac_valid !== line[129] || dac_config !== line[128] || dac_data !== line[127:0]) begin
          replay_mismatches++;
          fail($sformatf("replay line %0d: got valid %b config %b data %h, expected valid %b config %b data %h",
                         cycle - replay_base + 2, dac_valid, dac_config, dac_data, line[129], line[128], line[127:0]));
        end
      end
      // Compare the reference with the vectors on request
      if (cross_check && line[131] && expected.exists(cycle) && expected[cycle].check) begin
        want = expected[cycle];
        cross_checks++;
        if (want.valid !== line[129] || want.is_config !== line[128] || ((want.data ^ line[127:0]) & want.mask) != 0)
          fail($sformatf("reference differs from vectors in cycle %0d: %b %b %h", cycle, want.valid,
                         want.is_config, want.data));
      end
      if (expected.exists(cycle)) expected.delete(cycle);
      if (read_header.exists(cycle)) read_header.delete(cycle);
      return;
    end

    if (!expected.exists(cycle)) return;
    want = expected[cycle];
    expected.delete(cycle);
    sent = read_header.exists(cycle) ? read_header[cycle] : '0;
    read_header.delete(cycle);
    if (!checks_on || !want.check) return;
    if (dac_valid !== want.valid || dac_config !== want.is_config || ((dac_data ^ want.data) & want.mask) !== '0)
      fail($sformatf("output: got valid %b config %b data %h, expected valid %b config %b data %h mask %h, read header %h",
                     dac_valid, dac_config, dac_data, want.valid, want.is_config, want.data, want.mask, sent));
    else if (want.valid && want.is_config) read_outputs++;
    else if (want.valid && want.mask != '0) sample_outputs++;
  endfunction

  // Match outputs to input beats in order, for the latency
  function automatic void measure_output();
    int latency;
    if (dac_config === 1'b0) begin
      sample_out[cycle] = 1;
      if (sample_in_q.size() == 0) return;
      latency = cycle - sample_in_q[0];
      sample_in_q.delete(0);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end else begin
      // Match the header as sent, apart from bit 120, which carries the malformed-beat flag
      if (read_in_q.size() == 0) return;
      if ((read_in_q[0].data[127:96] ^ dac_data[127:96]) & ~32'h0100_0000) return;
      latency = cycle - read_in_q[0].cycle;
      read_in_q.delete(0);
      if (latency < read_latency_min) read_latency_min = latency;
      if (latency > read_latency_max) read_latency_max = latency;
    end
  endfunction

  // Take the beat sampled at this edge into the reference
  function automatic void edge_stream();
    bit taken;
    expect_t result;
    if (model.slot != cycle) fail($sformatf("reference at slot %0d in cycle %0d", model.slot, cycle));
    taken = rst_n && cycle >= release_cycle + 2;
    result = model.step(taken && cfr_valid, cfr_config, cfr_data);
    expected[cycle + LATENCY] = result;
    if (result.is_config) read_header[cycle + LATENCY] = cfr_data[127:96];
    if (taken && model.is_threshold_write(cfr_valid, cfr_config, cfr_data))
      recent_writes.push_back('{cycle: cycle, data: cfr_data});
    while (recent_writes.size() > 0 && recent_writes[0].cycle + WRITE_SPAN < cycle) recent_writes.delete(0);

    // Measure at the port: beats in order, the longest sample run and the full load
    if (taken && cfr_valid) begin
      if (!cfr_config) sample_in_q.push_back(cycle);
      else if (model.is_read(cfr_data)) read_in_q.push_back('{cycle: cycle, data: cfr_data});
      if (cfr_config && cfr_data[127]) payload_patterns[cfr_data[126:124]]++;
    end
    if (taken && cfr_valid && !cfr_config) begin
      if (run_length == 0) run_start = cycle;
      run_length++;
      if (run_length > window_end - window_start + 1) begin
        window_start = run_start;
        window_end = cycle;
      end
    end else run_length = 0;
    if (model.burst_started && model.burst_first == 0 && model.burst_count == WORDS) begin
      load_first = cycle;
      load_last = -1;
    end
    if (model.burst_completed && model.burst_first == 0 && model.burst_count == WORDS && load_first >= 0)
      load_last = cycle;
  endfunction

  // Drop what is in flight when rst_n falls; edge fall_cycle is the first to sample it low
  always @(negedge rst_n) begin
    fall_cycle = cycle;
    foreach (expected[index])
      if (index > cycle || (index == cycle && !strobed)) expected[index] = '{check: 1'b1, mask: '1, default: '0};
    model.reset(cycle);
    foreach (recent_writes[index]) model.forget_threshold(recent_writes[index].data);
    recent_writes.delete();
    sample_in_q.delete();
    read_in_q.delete();
  end

  always @(posedge rst_n) release_cycle = cycle;

  // Drop the bus's transfers in flight when axi_rst_n falls
  always @(negedge axi_rst_n) begin
    aw_todo.delete();
    w_todo.delete();
    b_todo.delete();
    aw_board.delete();
    w_board.delete();
    b_board.delete();
    m_bursts.delete();
    m_burst_beats.delete();
    m_beats = 0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    bursts_sent = 0;
    data_bursts_sent = 0;
    responses_back = 0;
    drive_bus();
  end

  always @(posedge axi_rst_n) begin
    axi_release_cycle = cycle;
    foreach (first_handshake[index]) first_handshake[index] = -1;
    drive_bus();
  end

  // Clock, drive, sample and edge of every cycle
  initial begin
    setup();
    if (!$value$plusargs("period_ns=%f", period)) period = 7.519;
    half = period / 2.0;
    clk = 0;
    cycle = 0;
    forever begin
      drive_stream();
      drive_bus();
      ->driven;
      #(0.8 * half);
      sample_stream();
      sample_bus();
      strobed = 1;
      #(0.2 * half);
      clk = 1;
      edge_stream();
      cycle++;
      strobed = 0;
      if (cycle > WATCHDOG_CYCLES && !finishing) begin
        fail("watchdog: run did not finish");
        finish_run();
      end
      #(half);
      clk = 0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(driven);
  endtask

  task automatic wait_stream_idle();
    while (beat_q.size() > 0) @(driven);
  endtask

  // Wait for every expected output to be checked
  task automatic drain_stream();
    wait_stream_idle();
    wait_cycles(LATENCY + 4);
  endtask

  task automatic finish_run();
    finishing = 1;
    $display("summary: %0d errors, %0d sample beats and %0d readback beats checked against the reference",
             errors, sample_outputs, read_outputs);
    $display("reference: %0d bursts complete, %0d ended early, %0d words written, %0d undone by rst_n, %0d stray payload beats",
             model.bursts_done, model.early_ends, model.burst_words, model.words_dropped, model.stray_payloads);
    $display("reference outputs clamped: %0d above %0d, %0d below %0d", model.clamped_high, OUT_MAX,
             model.clamped_low, OUT_MIN);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Reset both domains and start clean
  task automatic start_up();
    wait_cycles(4);
    rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(4);
    bus_checks = 1;
    $display("reset done at cycle %0d", cycle);
  endtask

  // Assert rst_n for length cycles from a point inside the current cycle; it rises at a
  // later point of its last cycle, so it is low for at least length whole periods
  task automatic pulse_reset(int length, real offset);
    #(offset);
    rst_n = 0;
    wait_cycles(length);
    #(offset + 0.05 * half);
    rst_n = 1;
  endtask

  task automatic pulse_bus_reset(int length);
    #(0.1 * half);
    axi_rst_n = 0;
    wait_cycles(length);
    #(0.15 * half);
    axi_rst_n = 1;
  endtask

  function automatic int new_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic void queue_tagged(bit [127:0] data, int tag);
    beat_t beat;
    beat = config_beat(data);
    beat.tag = tag;
    beat_q.push_back(beat);
  endfunction

  task automatic load_thresholds(bit same_for_all);
    for (int path = 0; path < PATHS; path++) begin
      for (int index = 0; index < 15; index++) begin
        if (same_for_all && path > 0) thr_value[path][index] = thr_value[0][index];
        else thr_value[path][index] = 12'(180 * (index + 1) + int'($urandom_range(60, 0)));
        beat_q.push_back(config_beat(thr_write_beat(path, index, thr_value[path][index])));
      end
    end
  endtask

  // Queue the full set as one burst of 1,162 beats with no gap
  task automatic queue_full_load();
    bit [47:0] words[$];
    bit [127:0] beats[$];
    for (int k = 0; k < WORDS; k++) begin
      image[k] = tap_word(word_tap(k));
      words.push_back(image[k]);
    end
    pack_burst(0, WORDS, words, beats);
    foreach (beats[i]) beat_q.push_back(config_beat(beats[i]));
  endtask

  task automatic load_all(bit same_thresholds);
    load_thresholds(same_thresholds);
    queue_full_load();
    wait_stream_idle();
    wait_cycles(WRITE_SPAN);
    $display("thresholds and the full set of %0d words loaded at cycle %0d", WORDS, cycle);
  endtask

  // Read every word, pair 0 for taps 0 and 1 and pair 1 for tap 2, path fastest
  task automatic queue_read_all();
    for (int pair = 0; pair < 2; pair++)
      for (int address = 0; address < 256; address++)
        for (int path = 0; path < PATHS; path++)
          beat_q.push_back(config_beat(coef_read_beat(path, pair, address)));
  endtask

  // Readback beats after a cycle, matched by header apart from the flag in bit 120
  function automatic bit [127:0] find_readback(bit [31:0] header, int read_from);
    foreach (readbacks[index])
      if (readbacks[index].cycle > read_from && ((readbacks[index].data[127:96] ^ header) & ~32'h0100_0000) == 0)
        return readbacks[index].data;
    fail($sformatf("no readback beat for header %h", header));
    return '0;
  endfunction

  // Gather the words of every coefficient readback after a cycle
  function automatic void collect_words(int read_from);
    bit [127:0] data;
    int path;
    int address;
    foreach (got_known[k]) got_known[k] = 0;
    foreach (readbacks[index]) begin
      if (readbacks[index].cycle <= read_from) continue;
      data = readbacks[index].data;
      if (data[127:124] != OP_COEF_READ) continue;
      path = data[123:122];
      address = data[103:96];
      if (!data[121]) begin
        got_word[word_number(path, 0, address)] = data[47:0];
        got_word[word_number(path, 1, address)] = data[95:48];
        got_known[word_number(path, 0, address)] = 1;
        got_known[word_number(path, 1, address)] = 1;
      end else begin
        got_word[word_number(path, 2, address)] = data[47:0];
        got_known[word_number(path, 2, address)] = 1;
        if (data[95:48] != 0) fail($sformatf("pair 1 readback of path %0d address %0d carries %h in [95:48]", path,
                                             address, data[95:48]));
      end
    end
  endfunction

  // Compare the words read after a cycle with the bench's own image of the set
  function automatic void check_image(string what, int read_from);
    int wrong;
    collect_words(read_from);
    wrong = 0;
    for (int k = 0; k < WORDS; k++) begin
      if (!got_known[k]) begin
        fail($sformatf("%s: word %0d (path %0d, tap %0d, address %0d) not read back", what, k, word_path(k),
                       word_tap(k), word_address(k)));
        wrong++;
      end else if (got_word[k] != image[k]) begin
        fail($sformatf("%s: word %0d (path %0d, tap %0d, address %0d) reads %h, written %h", what, k, word_path(k),
                       word_tap(k), word_address(k), got_word[k], image[k]));
        wrong++;
      end
    end
    $display("%s: %0d of %0d words read back as the bench wrote them", what, WORDS - wrong, WORDS);
  endfunction

  task automatic read_back_all(string what);
    int read_from;
    read_from = cycle;
    queue_read_all();
    drain_stream();
    check_image(what, read_from);
    readbacks.delete();
  endtask

  // Thresholds, the full load, a sustained window and readback of every word
  task automatic test_workload();
    int read_from;
    start_up();
    load_thresholds(0);
    queue_full_load();
    for (int i = 0; i < SUSTAINED; i++) beat_q.push_back(workload_beat());
    for (int i = 0; i < 4; i++) beat_q.push_back(idle_beat());
    read_from = cycle;
    queue_read_all();
    for (int path = 0; path < PATHS; path++)
      for (int index = 0; index < 15; index++) beat_q.push_back(config_beat(thr_read_beat(path, index)));
    drain_stream();
    check_image("workload readback", read_from);
    foreach (readbacks[index]) begin
      if (readbacks[index].data[127:124] != OP_THR_READ) continue;
      if (readbacks[index].data[11:0] != thr_value[readbacks[index].data[123:122]][readbacks[index].data[99:96]])
        fail($sformatf("threshold readback %h differs from the value written", readbacks[index].data));
    end
    if (read_outputs != 2 * PATHS * 256 + PATHS * 15)
      fail($sformatf("%0d readback beats checked, expected %0d", read_outputs, 2 * PATHS * 256 + PATHS * 15));
    if (sample_outputs < SUSTAINED) fail($sformatf("only %0d sample beats checked", sample_outputs));
    report_workload();
  endtask

  function automatic void report_workload();
    int count;
    int length;
    real edge_ns;
    if (latency_max < 0 || latency_min != latency_max)
      fail($sformatf("sample latency not constant: %0d to %0d", latency_min, latency_max));
    if (read_latency_max < 0 || read_latency_min != read_latency_max || read_latency_max != latency_max)
      fail($sformatf("readback latency %0d to %0d against sample latency %0d", read_latency_min, read_latency_max,
                     latency_max));
    if (window_end - window_start + 1 < SUSTAINED)
      fail($sformatf("sustained window of %0d beats", window_end - window_start + 1));
    if (load_first < 0 || load_last < 0) fail("the full load was not seen to complete");
    count = 0;
    length = window_end - window_start + 1;
    for (int c = window_start + latency_max; c <= window_end + latency_max; c++)
      if (sample_out.exists(c)) count++;
    $display("sustained window: edges %0d to %0d, %0d valid outputs", window_start, window_end, count);
    $display("full load: header at edge %0d, last payload beat at edge %0d", load_first, load_last);
    $display("FIGURE path_throughput_pct %0.2f", 100.0 * real'(count) / real'(length));
    $display("FIGURE sample_latency_cycles %0d", latency_max);
    $display("FIGURE coef_load_cycles %0d", load_last - load_first + 1);
    edge_ns = real'(window_start + latency_max) * period + half;
    $display("FIGURE window_start_ns %0.3f", edge_ns);
    edge_ns = real'(window_end) * period + half;
    $display("FIGURE window_end_ns %0.3f", edge_ns);
  endfunction

  // Queue beats with idle cycles between them at the given rate
  task automatic queue_with_gaps(ref bit [127:0] beats[$], input int first, input int last, input int gap_pct,
                                 ref int tags[$]);
    for (int i = first; i <= last; i++) begin
      while (chance(gap_pct)) beat_q.push_back(idle_beat());
      queue_tagged(beats[i], tags[i]);
    end
  endtask

  // Queue a coefficient read whose readback must return the malformed-beat flag as given
  function automatic void queue_flag_read(bit flag, ref bit [31:0] headers[$], ref int from[$], ref bit flags[$],
                                          input bit [127:0] data);
    beat_q.push_back(config_beat(data));
    headers.push_back(data >> 96);
    from.push_back(cycle);
    flags.push_back(flag);
  endfunction

  function automatic bit [127:0] any_read();
    return stray_bits(coef_read_beat($urandom_range(3, 0), $urandom_range(1, 0), $urandom_range(255, 0)));
  endfunction

  // Bursts ended early by every kind of beat and by rst_n, with the rest of their payload after (review D1).
  // A read clears the flag before each burst, so a probe read right after the end sees the early end alone.
  task automatic test_early_ends();
    bit [47:0] words[$];
    bit [47:0] extra[$];
    bit [127:0] beats[$];
    bit [127:0] extra_beats[$];
    bit [127:0] ender;
    bit [31:0] flag_headers[$];
    int flag_from[$];
    bit flag_wanted[$];
    int tags[$];
    int extra_tags[$];
    int kind;
    int count;
    int first;
    int total;
    int stop;
    int gap_pct;
    int path;
    int pair;
    int address;
    int header_edge;
    int edge_of;
    int kept;
    int kinds_seen[9];
    int flags_set;
    bit [127:0] got;

    foreach (kinds_seen[i]) kinds_seen[i] = 0;
    start_up();

    // Payload beats before any header, then a read that reports them
    beat_q.push_back(payload_beat());
    beat_q.push_back(payload_beat());
    queue_flag_read(1, flag_headers, flag_from, flag_wanted, coef_read_beat(0, 0, 0));
    load_all(0);

    for (int trial = 0; trial < EARLY_END_TRIALS; trial++) begin
      kind = trial % 9;
      kinds_seen[kind]++;
      count = $urandom_range(120, 8);
      first = $urandom_range(WORDS - count, 0);
      total = burst_beats(count);
      case ((trial / 9) % 6)
        0: stop = 1;
        1: stop = 2;
        2: stop = total / 2;
        3: stop = total - 1;
        default: stop = $urandom_range(total - 1, 1);
      endcase
      gap_pct = (trial % 2 == 1) ? 15 : 0;

      // New random words, with every pattern of payload bits 127 to 124 over the run
      words.delete();
      tags.delete();
      for (int i = 0; i < count; i++) words.push_back(changed_word(image[first + i], 1));
      pack_burst(first, count, words, beats);
      foreach (beats[i]) tags.push_back(new_tag());

      // Clear the flag
      beat_q.push_back(config_beat(any_read()));

      if (kind == END_RESET) begin
        // rst_n falls while the burst runs; its words follow the reset window.
        // Drain first, since the reset drops the readback of every read in flight.
        drain_stream();
        queue_with_gaps(beats, 0, total - 1, gap_pct, tags);
        while (!tag_edge.exists(tags[0])) @(driven);
        header_edge = tag_edge[tags[0]];
        while (cycle < header_edge + stop) @(driven);
        pulse_reset(2, 0.2 * half);
        wait_stream_idle();
        kept = 0;
        for (int i = 0; i < count; i++) begin
          edge_of = tag_edge[tags[completing_beat(i)]];
          if (edge_of <= fall_cycle - KEEP_EDGES) begin
            image[first + i] = words[i];
            kept++;
          end
        end
        beat_q.push_back(config_beat(any_read()));
        $display("burst of %0d words from %0d: rst_n first low at edge %0d, header at %0d, %0d words kept",
                 count, first, fall_cycle, header_edge, kept);
      end else if (kind == END_NONE) begin
        // Normal end leaves the flag clear; a payload beat after it sets it
        queue_with_gaps(beats, 0, total - 1, gap_pct, tags);
        for (int i = 0; i < count; i++) image[first + i] = words[i];
        queue_flag_read(0, flag_headers, flag_from, flag_wanted, any_read());
        beat_q.push_back(payload_beat());
        queue_flag_read(1, flag_headers, flag_from, flag_wanted, any_read());
      end else begin
        queue_with_gaps(beats, 0, stop - 1, gap_pct, tags);
        for (int i = 0; i < count; i++) if (completing_beat(i) < stop) image[first + i] = words[i];

        // The beat that ends the burst early, and a read that must see the early end
        path = $urandom_range(3, 0);
        pair = $urandom_range(1, 0);
        address = (trial % 2 == 0) ? word_address(first + count - 1) : $urandom_range(255, 0);
        case (kind)
          END_SAMPLE: begin
            beat_q.push_back(sample_beat());
            queue_flag_read(1, flag_headers, flag_from, flag_wanted, any_read());
          end
          END_THR_WRITE: begin
            beat_q.push_back(config_beat(stray_bits(thr_write_beat(path, trial % 15, thr_value[path][trial % 15]))));
            queue_flag_read(1, flag_headers, flag_from, flag_wanted, any_read());
          end
          END_THR_READ: queue_flag_read(1, flag_headers, flag_from, flag_wanted,
                                        stray_bits(thr_read_beat(path, trial % 15)));
          END_COEF_WRITE: begin
            ender = coef_write_beat(path, pair, address, changed_word(image[word_number(path, 2 * pair, address)], 0),
                                    changed_word(image[word_number(path, 1, address)], 0));
            ender = stray_bits(ender);
            beat_q.push_back(config_beat(ender));
            image[word_number(path, 2 * pair, address)] = ender[47:0];
            if (pair == 0) image[word_number(path, 1, address)] = ender[95:48];
            queue_flag_read(1, flag_headers, flag_from, flag_wanted, any_read());
          end
          END_COEF_READ: queue_flag_read(1, flag_headers, flag_from, flag_wanted,
                                         stray_bits(coef_read_beat(path, pair, address)));
          END_BURST: begin
            // A new burst that runs to its end before the read and the old payload
            extra.delete();
            extra_tags.delete();
            count = (trial % 2 == 0) ? $urandom_range(2, 1) : $urandom_range(12, 3);
            address = $urandom_range(WORDS - count, 0);
            for (int i = 0; i < count; i++) extra.push_back(changed_word(image[address + i], 1));
            pack_burst(address, count, extra, extra_beats);
            extra_beats[0] = stray_bits(extra_beats[0]);
            foreach (extra_beats[i]) extra_tags.push_back(0);
            queue_with_gaps(extra_beats, 0, extra_beats.size() - 1, gap_pct, extra_tags);
            for (int i = 0; i < count; i++) image[address + i] = extra[i];
            queue_flag_read(1, flag_headers, flag_from, flag_wanted, any_read());
          end
          END_MALFORMED: begin
            // The flag is set once, and the first read clears it
            beat_q.push_back(config_beat(malformed_header(trial / 9)));
            queue_flag_read(1, flag_headers, flag_from, flag_wanted, any_read());
            queue_flag_read(0, flag_headers, flag_from, flag_wanted, any_read());
          end
        endcase

        // The rest of the old payload, now outside a burst
        queue_with_gaps(beats, stop, total - 1, gap_pct, tags);
        queue_flag_read(1, flag_headers, flag_from, flag_wanted, any_read());
      end
      for (int i = 0; i < 4; i++) beat_q.push_back(idle_beat());
      wait_stream_idle();
    end
    drain_stream();

    // Reads that must return the malformed-beat flag as the interface gives it
    flags_set = 0;
    foreach (flag_headers[i]) begin
      got = find_readback(flag_headers[i], flag_from[i]);
      if (got[120] != flag_wanted[i])
        fail($sformatf("read %h returned bit 120 %b, expected %b", flag_headers[i], got[120], flag_wanted[i]));
      flags_set += flag_wanted[i];
    end
    $display("%0d reads returned bit 120 as expected, %0d of them set after an early end or a stray payload beat",
             flag_headers.size(), flags_set);
    readbacks.delete();

    for (int pattern = 0; pattern < 8; pattern++) begin
      if (payload_patterns[pattern] == 0) fail($sformatf("no payload beat with bits 127 to 124 at %b", 4'(8 + pattern)));
    end
    $display("payload beats by bits 127 to 124: %0d %0d %0d %0d %0d %0d %0d %0d", payload_patterns[0],
             payload_patterns[1], payload_patterns[2], payload_patterns[3], payload_patterns[4], payload_patterns[5],
             payload_patterns[6], payload_patterns[7]);
    $display("early ends by sample, threshold write, threshold read, pair write, pair read, burst, malformed header, rst_n, none: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             kinds_seen[0], kinds_seen[1], kinds_seen[2], kinds_seen[3], kinds_seen[4], kinds_seen[5], kinds_seen[6],
             kinds_seen[7], kinds_seen[8]);
    read_back_all("after early ends");
  endtask

  // rst_n in every cycle of a 16-cycle window of a burst, and of pair writes (review D2)
  task automatic test_reset_window();
    bit [47:0] words[$];
    bit [127:0] beats[$];
    bit [47:0] old_pair[16][2];
    bit [47:0] new_pair[16][2];
    bit [127:0] got;
    int tags[$];
    int count;
    int first;
    int header_edge;
    int edge_of;
    int kept;
    int dropped;
    int read_from;
    int path[16];
    int pair[16];
    int address[16];
    real offset;

    start_up();
    load_all(0);
    count = 60;

    for (int step = 0; step < 16; step++) begin
      first = $urandom_range(WORDS - count, 0);
      words.delete();
      tags.delete();
      for (int i = 0; i < count; i++) words.push_back(changed_word(image[first + i], 1));
      pack_burst(first, count, words, beats);
      foreach (beats[i]) tags.push_back(new_tag());
      offset = (step % 3 == 0) ? 0.1 * half : (step % 3 == 1) ? 0.5 * half : 0.9 * half;

      // First edge with rst_n low runs from the header + 4 to the header + 19
      foreach (beats[i]) queue_tagged(beats[i], tags[i]);
      while (!tag_edge.exists(tags[0])) @(driven);
      header_edge = tag_edge[tags[0]];
      while (cycle < header_edge + 4 + step) @(driven);
      pulse_reset(2, offset);
      if (fall_cycle != header_edge + 4 + step)
        fail($sformatf("rst_n first sampled low at edge %0d, meant for %0d", fall_cycle, header_edge + 4 + step));
      wait_stream_idle();

      // Judge each word by the edge of the beat that completes it
      kept = 0;
      dropped = 0;
      for (int i = 0; i < count; i++) begin
        edge_of = tag_edge[tags[completing_beat(i)]];
        if (edge_of <= fall_cycle - KEEP_EDGES) begin
          image[first + i] = words[i];
          kept++;
        end else dropped++;
      end
      wait_cycles(4);
      read_back_all($sformatf("rst_n at header + %0d", 4 + step));
      $display("burst of %0d words from %0d, rst_n first low at header + %0d: %0d words kept, %0d dropped", count,
               first, 4 + step, kept, dropped);
    end

    // Pair writes of both pairs, 16 back to back, rst_n first low at the first + 4 to + 19
    for (int step = 0; step < 16; step++) begin
      tags.delete();
      for (int i = 0; i < 16; i++) begin
        path[i] = i % PATHS;
        pair[i] = (i / PATHS) % 2;
        address[i] = (step * 16 + i) % 256;
        old_pair[i][0] = image[word_number(path[i], 2 * pair[i], address[i])];
        old_pair[i][1] = pair[i] ? 48'd0 : image[word_number(path[i], 1, address[i])];
        new_pair[i][0] = changed_word(old_pair[i][0], 0);
        new_pair[i][1] = pair[i] ? 48'd0 : changed_word(old_pair[i][1], 0);
        tags.push_back(new_tag());
        queue_tagged(coef_write_beat(path[i], pair[i], address[i], new_pair[i][0], new_pair[i][1]), tags[i]);
      end
      offset = (step % 3 == 0) ? 0.1 * half : (step % 3 == 1) ? 0.5 * half : 0.9 * half;
      while (!tag_edge.exists(tags[0])) @(driven);
      header_edge = tag_edge[tags[0]];
      while (cycle < header_edge + 4 + step) @(driven);
      pulse_reset(2, offset);
      wait_stream_idle();
      wait_cycles(4);

      read_from = cycle;
      for (int i = 0; i < 16; i++) beat_q.push_back(config_beat(coef_read_beat(path[i], pair[i], address[i])));
      drain_stream();
      kept = 0;
      for (int i = 0; i < 16; i++) begin
        edge_of = tag_edge[tags[i]];
        got = find_readback(coef_read_beat(path[i], pair[i], address[i]) >> 96, read_from);
        if (edge_of <= fall_cycle - KEEP_EDGES || edge_of >= release_cycle + 2) begin
          kept++;
          if (got[95:0] != {new_pair[i][1], new_pair[i][0]})
            fail($sformatf("pair write at edge %0d lost, rst_n first low at edge %0d: %h", edge_of, fall_cycle,
                           got[95:0]));
          image[word_number(path[i], 2 * pair[i], address[i])] = new_pair[i][0];
          if (!pair[i]) image[word_number(path[i], 1, address[i])] = new_pair[i][1];
        end else if (got[95:0] != {old_pair[i][1], old_pair[i][0]})
          fail($sformatf("pair write at edge %0d kept, rst_n first low at edge %0d, released before edge %0d: %h",
                         edge_of, fall_cycle, release_cycle, got[95:0]));
      end
      readbacks.delete();
      $display("16 pair writes, rst_n first low at the first + %0d: %0d kept", 4 + step, kept);
    end
    read_back_all("after the pair writes");
  endtask

  // Burst headers on the edge of the set (review D3)
  task automatic test_header_checks();
    bit [47:0] words[$];
    bit [127:0] beats[$];
    bit [127:0] got;
    int tags[$];
    int first[12];
    int count[12];
    bit legal;
    int read_from;
    int path;
    int pair;

    start_up();
    load_all(0);
    first = '{3064, 3064, 3064, 3072, 3072, 4095, 0, 1, 0, 3071, 3070, 2048};
    count = '{8, 9, 16, 0, 1, 4095, 0, 3072, 4095, 1, 2, 1025};

    for (int trial = 0; trial < 12; trial++) begin
      legal = count[trial] > 0 && first[trial] + count[trial] <= WORDS;
      words.delete();
      tags.delete();
      for (int i = 0; i < 8; i++)
        words.push_back(first[trial] + i < WORDS ? changed_word(image[first[trial] + i], 1) : {$urandom(), 16'($urandom())});
      if (count[trial] > 0 && count[trial] < 8) words = words[0:count[trial] - 1];
      pack_burst(first[trial], count[trial], words, beats);
      beats[0] = stray_bits(beats[0]);
      foreach (beats[i]) tags.push_back(0);

      // Send the header and the payload of up to eight words
      queue_with_gaps(beats, 0, beats.size() - 1, 0, tags);
      if (legal) for (int i = 0; i < words.size() && i < count[trial]; i++) image[first[trial] + i] = words[i];
      wait_stream_idle();
      wait_cycles(WRITE_SPAN);

      // Read address 0 and address 255 of all twelve SRAMs
      read_from = cycle;
      for (int address = 0; address < 256; address += 255)
        for (pair = 0; pair < 2; pair++)
          for (path = 0; path < PATHS; path++) beat_q.push_back(config_beat(coef_read_beat(path, pair, address)));
      drain_stream();
      collect_words(read_from);
      for (int address = 0; address < 256; address += 255)
        for (int tap = 0; tap < MAX_TAPS; tap++)
          for (path = 0; path < PATHS; path++)
            if (!got_known[word_number(path, tap, address)] ||
                got_word[word_number(path, tap, address)] != image[word_number(path, tap, address)])
              fail($sformatf("header k %0d count %0d: path %0d tap %0d address %0d reads %h, expected %h",
                             first[trial], count[trial], path, tap, address, got_word[word_number(path, tap, address)],
                             image[word_number(path, tap, address)]));
      got = find_readback(coef_read_beat(0, 0, 0) >> 96, read_from);
      if (got[120] == legal)
        fail($sformatf("header k %0d count %0d: first read returned bit 120 %b", first[trial], count[trial], got[120]));
      $display("burst header k %0d, count %0d, %0d beats: %s; address 0 and 255 of all twelve SRAMs read back",
               first[trial], count[trial], beats.size(), legal ? "taken" : "malformed");
      readbacks.delete();
    end
    read_back_all("after the header checks");
  endtask

  // Sample beat whose lanes all give one address, with the same thresholds in every path.
  // I and Q are equal, so magnitudes up to 2,896 fit in 16 bits.
  function automatic beat_t steady_sample(int segment);
    beat_t beat;
    int magnitude;
    int low;
    int high;
    int component;
    int mag;
    int cosine;
    int sine;
    int reached;
    low = (segment == 0) ? 0 : int'(thr_value[0][segment - 1]);
    high = (segment == 15) ? 2896 : int'(thr_value[0][segment]) - 1;
    magnitude = (low + high) / 2;
    component = 16 * magnitude * 181 / 256;
    beat = sample_beat();
    for (int lane = 0; lane < 4; lane++) beat.data[32*lane +: 32] = {16'(component), 16'(component)};
    cordic(component, component, mag, cosine, sine);
    reached = 0;
    for (int k = 0; k < 15; k++) if (mag >= int'(thr_value[0][k])) reached++;
    if (reached != segment)
      fail($sformatf("bench: steady sample of magnitude %0d falls in segment %0d, not %0d", mag, reached, segment));
    return beat;
  endfunction

  // Queue a burst over the twelve words of one address
  task automatic queue_address_burst(int address, int stop, bit sample_end, int segment);
    bit [47:0] words[$];
    bit [127:0] beats[$];
    for (int i = 0; i < SRAMS; i++) words.push_back(changed_word(image[SRAMS * address + i], 0));
    pack_burst(SRAMS * address, SRAMS, words, beats);
    foreach (beats[i]) begin
      if (i == stop) begin
        if (sample_end) beat_q.push_back(steady_sample(segment));
        else beat_q.push_back(config_beat(coef_read_beat($urandom_range(3, 0), $urandom_range(1, 0), address)));
      end
      beat_q.push_back(config_beat(beats[i]));
    end
  endtask

  // Operations 1 to 4 at three taps, the burst where requests meet, and random traffic
  task automatic test_operations();
    bit [47:0] words[$];
    bit [127:0] beats[$];
    bit [127:0] second_beats[$];
    bit [127:0] kinds[3];
    int order[3];
    int path;
    int pair;
    int address;
    int segment;
    int first;
    int count;
    int stop;

    start_up();
    load_thresholds(1);

    // Full set by pair writes, pair 1 naming tap 2 with random bits in its ignored half
    for (int address_index = 0; address_index < 256; address_index++) begin
      for (path = 0; path < PATHS; path++) begin
        image[word_number(path, 0, address_index)] = random_word();
        image[word_number(path, 1, address_index)] = random_word();
        image[word_number(path, 2, address_index)] = random_word();
        beat_q.push_back(config_beat(coef_write_beat(path, 0, address_index, image[word_number(path, 0, address_index)],
                                                     image[word_number(path, 1, address_index)])));
        beat_q.push_back(config_beat(stray_bits(coef_write_beat(path, 1, address_index,
                                                                image[word_number(path, 2, address_index)], '0))));
      end
    end
    wait_stream_idle();
    wait_cycles(WRITE_SPAN);
    $display("full set loaded by %0d pair writes at cycle %0d", 2 * PATHS * 256, cycle);

    // Reads back to back in every order of threshold, pair 0 and pair 1
    for (int pass = 0; pass < 6; pass++) begin
      path = $urandom_range(3, 0);
      address = $urandom_range(255, 0);
      kinds[0] = thr_read_beat(path, address % 15);
      kinds[1] = coef_read_beat(path, 0, address);
      kinds[2] = coef_read_beat(path, 1, address);
      order = '{pass % 3, (pass % 3 + 1 + pass / 3) % 3, (pass % 3 + 2 - pass / 3) % 3};
      for (int i = 0; i < 3; i++) beat_q.push_back(config_beat(stray_bits(kinds[order[i]])));
      for (int i = 0; i < 3; i++) beat_q.push_back(config_beat(kinds[order[i]]));
    end

    // Reads beside writes of one address: read then write then read, and two writes in a row
    for (pair = 0; pair < 2; pair++) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        path = $urandom_range(3, 0);
        address = $urandom_range(255, 0);
        beat_q.push_back(config_beat(coef_read_beat(path, pair, address)));
        for (int i = 0; i < spacing; i++) beat_q.push_back(idle_beat());
        beat_q.push_back(config_beat(coef_write_beat(path, pair, address, random_word(), random_word())));
        for (int i = 0; i < spacing; i++) beat_q.push_back(sample_beat());
        beat_q.push_back(config_beat(coef_read_beat(path, pair, address)));
        beat_q.push_back(config_beat(coef_write_beat(path, pair, address, random_word(), random_word())));
        beat_q.push_back(config_beat(coef_write_beat(path, pair, address, random_word(), random_word())));
        beat_q.push_back(config_beat(coef_read_beat(path, pair, address)));
      end
    end

    // A pair write and a threshold write to one path at spacings 0 to 4
    for (int spacing = 0; spacing < 5; spacing++) begin
      path = $urandom_range(3, 0);
      address = $urandom_range(255, 0);
      beat_q.push_back(config_beat(coef_write_beat(path, spacing % 2, address, random_word(), random_word())));
      for (int i = 0; i < spacing; i++) beat_q.push_back(sample_beat());
      beat_q.push_back(config_beat(thr_write_beat(path, spacing, thr_value[path][spacing])));
      beat_q.push_back(config_beat(coef_read_beat(path, spacing % 2, address)));
      beat_q.push_back(config_beat(thr_read_beat(path, spacing)));
    end
    drain_stream();

    // Pair writes between samples of one address, so every tap reads the new word at once
    for (segment = 2; segment < 14; segment++) begin
      address = 17 * segment;
      pair = segment % 2;
      for (int i = 0; i < 3; i++) beat_q.push_back(steady_sample(segment));
      for (path = 0; path < PATHS; path++)
        beat_q.push_back(config_beat(coef_write_beat(path, pair, address, random_word(), random_word())));
      for (int i = 0; i < 3; i++) beat_q.push_back(steady_sample(segment));
      if (segment % 3 == 0) beat_q.push_back(idle_beat());
      for (int i = 0; i < 3; i++) beat_q.push_back(steady_sample(segment));
    end
    drain_stream();
    $display("operations 1 to 4 at three taps: reads in every order, reads beside writes, writes between samples");

    // A read ends a burst: words before it are new, its own word old if not yet complete
    for (stop = 1; stop < 5; stop++) begin
      segment = 3 + stop;
      address = 17 * segment;
      for (int i = 0; i < 3; i++) beat_q.push_back(steady_sample(segment));
      queue_address_burst(address, stop, 0, segment);
      beat_q.push_back(config_beat(coef_read_beat(0, 0, address)));
      beat_q.push_back(config_beat(coef_read_beat(3, 1, address)));
      for (int i = 0; i < 3; i++) beat_q.push_back(steady_sample(segment));
    end

    // A sample ends a burst and uses the words completed before it; after a whole burst it uses every word
    for (stop = 1; stop < 6; stop++) begin
      segment = 8 + stop;
      address = 17 * segment;
      for (int i = 0; i < 3; i++) beat_q.push_back(steady_sample(segment));
      queue_address_burst(address, stop, 1, segment);
      for (int i = 0; i < 3; i++) beat_q.push_back(steady_sample(segment));
      for (path = 0; path < PATHS; path++) beat_q.push_back(config_beat(coef_read_beat(path, 1, address)));
    end
    drain_stream();

    // Reads before a burst's header return the old words at every spacing
    for (int spacing = 0; spacing < 5; spacing++) begin
      first = $urandom_range(WORDS - 24, 0);
      path = word_path(first);
      address = word_address(first);
      beat_q.push_back(config_beat(coef_read_beat(path, word_tap(first) / 2, address)));
      for (int i = 0; i < spacing; i++) beat_q.push_back(spacing % 2 ? idle_beat() : sample_beat());
      words.delete();
      for (int i = 0; i < 24; i++) words.push_back(random_word());
      pack_burst(first, 24, words, beats);
      foreach (beats[i]) beat_q.push_back(config_beat(beats[i]));
      beat_q.push_back(config_beat(coef_read_beat(path, word_tap(first) / 2, address)));
    end

    // A pair write inside a running burst's range ends it, and so does a new header, whose burst runs
    for (int trial = 0; trial < 6; trial++) begin
      first = $urandom_range(WORDS - 40, 0);
      words.delete();
      for (int i = 0; i < 40; i++) words.push_back(random_word());
      pack_burst(first, 40, words, beats);
      stop = $urandom_range(beats.size() - 2, 1);
      for (int i = 0; i < stop; i++) beat_q.push_back(config_beat(beats[i]));
      if (trial % 2 == 0) begin
        address = word_address(first + 39);
        path = word_path(first + 39);
        beat_q.push_back(config_beat(coef_write_beat(path, word_tap(first + 39) / 2, address, random_word(),
                                                     random_word())));
      end else begin
        count = $urandom_range(20, 1);
        words.delete();
        for (int i = 0; i < count; i++) words.push_back(random_word());
        pack_burst(first + 20, count, words, second_beats);
        foreach (second_beats[i]) beat_q.push_back(config_beat(second_beats[i]));
      end
      for (int i = stop; i < beats.size(); i++) beat_q.push_back(config_beat(beats[i]));
      beat_q.push_back(config_beat(coef_read_beat(word_path(first + 39), word_tap(first + 39) / 2,
                                                  word_address(first + 39))));
      beat_q.push_back(config_beat(coef_read_beat(word_path(first + 20), word_tap(first + 20) / 2,
                                                  word_address(first + 20))));
    end
    drain_stream();

    // Random traffic with bursts, some ended early, some with gaps
    idle_pct = 8;
    read_pct = 12;
    for (int block = 0; block < 60; block++) begin
      for (int i = 0; i < 30; i++) begin
        case ($urandom_range(9, 0))
          0: beat_q.push_back(config_beat(stray_bits(thr_write_beat($urandom_range(3, 0), $urandom_range(14, 0),
                                                                    12'(180 * $urandom_range(15, 1))))));
          1: beat_q.push_back(config_beat(stray_bits(coef_write_beat($urandom_range(3, 0), $urandom_range(1, 0),
                                                                     $urandom_range(255, 0), random_word(),
                                                                     random_word()))));
          2, 3: beat_q.push_back(read_beat());
          4: beat_q.push_back(idle_beat());
          default: beat_q.push_back(sample_beat());
        endcase
      end
      count = $urandom_range(30, 1);
      first = $urandom_range(WORDS - count, 0);
      words.delete();
      for (int i = 0; i < count; i++) words.push_back(random_word());
      pack_burst(first, count, words, beats);
      beats[0] = stray_bits(beats[0]);
      stop = chance(40) ? $urandom_range(beats.size(), 1) : beats.size();
      foreach (beats[i]) begin
        if (i == stop) beat_q.push_back(traffic_beat());
        while (chance(10)) beat_q.push_back(idle_beat());
        beat_q.push_back(config_beat(beats[i]));
      end
      wait_stream_idle();
    end
    drain_stream();
    $display("random traffic: %0d samples and %0d readback beats checked so far", sample_outputs, read_outputs);

    // Every word against the reference
    queue_read_all();
    drain_stream();
  endtask

  // Send a fixed sample burst and keep its outputs
  task automatic capture_burst(int seed, ref bit [127:0] outputs[$]);
    beat_t burst[$];
    void'($urandom(seed));
    for (int i = 0; i < 40; i++) burst.push_back(sample_beat());
    captured.delete();
    capture_on = 1;
    foreach (burst[i]) beat_q.push_back(burst[i]);
    drain_stream();
    capture_on = 0;
    outputs = captured;
  endtask

  // Resets alone, together and at their minimum length, in mid-traffic
  task automatic test_resets();
    bit [127:0] reference_outputs[$];
    bit [127:0] repeat_outputs[$];
    bit [47:0] probe_words[3][2];
    bit [127:0] got;
    int bus_before;
    int length;
    int seed;
    int read_from;

    start_up();
    load_all(0);
    seed = $urandom();

    // Keep the outputs of a fixed burst for the survival check
    capture_burst(seed, reference_outputs);
    $display("reference burst: %0d outputs", reference_outputs.size());

    traffic_on = 1;
    bus_on = 1;
    wait_cycles(100);

    // rst_n alone, the bus busy
    for (int pulse = 0; pulse < 6; pulse++) begin
      length = (pulse < 2) ? 2 : $urandom_range(6, 2);
      bus_before = bus_transfers;
      pulse_reset(length, (pulse % 2 == 0 ? 0.1 + 0.15 * real'(pulse) : 0.85 - 0.04 * real'(pulse)) * half);
      wait_cycles($urandom_range(LATENCY + 10, 5));
      if (bus_transfers == bus_before) fail("bus idle across rst_n pulse");
      $display("rst_n low %0d cycles in mid-traffic: %0d bus transfers went on", length, bus_transfers - bus_before);
    end

    // Reads, samples and burst headers at edges k, k+1 and k+2 after rst_n rises
    for (int probe = 0; probe < 3; probe++) begin
      #(0.2 * half);
      rst_n = 0;
      wait_cycles(1);
      traffic_on = 0;
      for (int i = 0; i < 3; i++) begin
        if (probe == 0) beat_q.push_back(config_beat(thr_read_beat(i, i)));
        else if (probe == 1) beat_q.push_back(sample_beat());
        else begin
          probe_words[i][0] = changed_word(image[2 * i], 0);
          probe_words[i][1] = changed_word(image[2 * i + 1], 0);
          beat_q.push_back(config_beat(burst_header(2 * i, 2, probe_words[i][0], probe_words[i][1])));
        end
      end
      wait_cycles(1);
      #(0.25 * half);
      rst_n = 1;
      drain_stream();
      if (probe == 2) begin
        read_from = cycle;
        for (int path = 0; path < PATHS; path++) beat_q.push_back(config_beat(coef_read_beat(path, 0, 0)));
        drain_stream();
        collect_words(read_from);
        for (int i = 0; i < 6; i++) begin
          if (!got_known[i] || got_word[i] != (i < 4 ? image[i] : probe_words[2][i - 4]))
            fail($sformatf("burst header near rst_n release: word %0d reads %h", i, got_word[i]));
        end
        readbacks.delete();

        // Restore the two words, so the fixed sample burst sees the set it saw before
        beat_q.push_back(config_beat(burst_header(4, 2, image[4], image[5])));
        wait_stream_idle();
        wait_cycles(WRITE_SPAN);
      end
      $display("rst_n released in cycle %0d: %s at edges k, k+1 dropped, k+2 taken", release_cycle,
               probe == 0 ? "reads" : probe == 1 ? "samples" : "burst headers");
      traffic_on = 1;
      wait_cycles(10);
    end

    // axi_rst_n alone, bursts in flight and samples flowing
    for (int pulse = 0; pulse < 4; pulse++) begin
      length = 2 + pulse % 2;
      aw_rate = 100;
      w_rate = 100;
      bvalid_rate = 100;
      wait_cycles(20);
      pulse_bus_reset(length);
      wait_cycles(6);
      if (first_handshake[0] != axi_release_cycle + 3 || first_handshake[1] != axi_release_cycle + 3)
        fail($sformatf("bus: first s_axi handshakes at edges %0d, %0d; released in cycle %0d", first_handshake[0],
                       first_handshake[1], axi_release_cycle));
      aw_rate = 70;
      w_rate = 80;
      bvalid_rate = 70;
      wait_cycles(LATENCY + 10);
      $display("axi_rst_n low %0d cycles mid-burst: first s_axi handshakes at edge k+%0d, samples undisturbed",
               length, first_handshake[0] - axi_release_cycle);
    end

    // Both resets together at their minimum length, with reads at edges k, k+1 and k+2
    #(0.1 * half);
    rst_n = 0;
    axi_rst_n = 0;
    bvalid_rate = 100;
    aw_rate = 100;
    w_rate = 100;
    wait_cycles(1);
    traffic_on = 0;
    b_todo.push_back(6'h2a);
    for (int i = 0; i < 3; i++) beat_q.push_back(config_beat(coef_read_beat(i, 1, i)));
    wait_cycles(1);
    #(0.15 * half);
    rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(6);
    if (first_handshake[5] != axi_release_cycle + 3)
      fail($sformatf("bus: first m_axi B handshake at edge %0d, released in cycle %0d", first_handshake[5],
                     axi_release_cycle));
    if (first_handshake[0] != axi_release_cycle + 3 || first_handshake[1] != axi_release_cycle + 3)
      fail($sformatf("bus: first s_axi handshakes at edges %0d, %0d; released in cycle %0d", first_handshake[0],
                     first_handshake[1], axi_release_cycle));
    traffic_on = 1;
    aw_rate = 70;
    w_rate = 80;
    bvalid_rate = 70;
    wait_cycles(LATENCY + 10);
    $display("both resets low 2 cycles: first m_axi B handshake at edge k+%0d", first_handshake[5] -
             axi_release_cycle);

    // Thresholds and coefficients survive rst_n
    traffic_on = 0;
    bus_on = 0;
    drain_stream();
    capture_burst(seed, repeat_outputs);
    if (repeat_outputs.size() != reference_outputs.size() || repeat_outputs.size() == 0)
      fail("reference burst changed size after reset");
    foreach (repeat_outputs[i])
      if (i < reference_outputs.size() && repeat_outputs[i] != reference_outputs[i])
        fail($sformatf("burst output %0d differs after rst_n", i));
    $display("reference burst after rst_n: %0d outputs equal those before", repeat_outputs.size());
    wait_cycles(60);
  endtask

  // Passing bus under every burst type and back-pressure
  task automatic test_bus();
    int last;
    start_up();
    traffic_on = 1;
    bus_on = 1;

    // Full rate with READY held high
    single_beats = 1;
    aw_rate = 100;
    w_rate = 100;
    bready_rate = 100;
    awready_rate = 100;
    wready_rate = 100;
    bvalid_rate = 100;
    wait_cycles(20);
    measure_on = 1;
    wait_cycles(200);
    measure_on = 0;
    single_beats = 0;
    foreach (handshakes[index]) begin
      if (handshakes[index] != measure_cycles) fail($sformatf("bus: channel %0d took %0d transfers in %0d cycles",
                                                               index, handshakes[index], measure_cycles));
    end
    $display("bus at full rate: AW, W, B at %0d, %0d, %0d of %0d cycles upstream", handshakes[0], handshakes[1],
             handshakes[2], measure_cycles);

    // Random valids, back-pressure and burst shapes
    for (int phase = 0; phase < 16; phase++) begin
      aw_rate = $urandom_range(100, 10);
      w_rate = $urandom_range(100, 20);
      bready_rate = $urandom_range(100, 10);
      awready_rate = $urandom_range(100, 10);
      wready_rate = $urandom_range(100, 10);
      bvalid_rate = $urandom_range(100, 20);
      if (phase == 1) forced_length = 255;
      if (phase == 3) begin
        aw_rate = 0;
        w_rate = 100;
        wready_rate = 100;
      end
      if (phase == 5) begin
        awready_rate = 0;
        wready_rate = 0;
      end
      if (phase == 7) bready_rate = 0;
      if (phase == 9 || phase == 12) pulse_bus_reset(phase == 9 ? 2 : 3);
      wait_cycles(120);

      // Hold AW back until a whole burst of W has gone ahead of it
      last = cycle + 600;
      while (phase == 3 && cycle < last && data_bursts_sent <= bursts_sent) @(driven);
      $display("bus phase %0d: %0d transfers so far, %0d bursts out, %0d W bursts, %0d responses back", phase,
               bus_transfers, bursts_sent, data_bursts_sent, responses_back);
    end

    // Drain everything that is left
    bus_on = 0;
    aw_rate = 100;
    w_rate = 100;
    bready_rate = 100;
    awready_rate = 100;
    wready_rate = 100;
    bvalid_rate = 100;
    last = cycle + 400;
    while (cycle < last && (aw_todo.size() + w_todo.size() + b_todo.size() + aw_board.size() + w_board.size() +
                            b_board.size()) > 0) @(driven);
    wait_cycles(10);
    if (aw_board.size() + w_board.size() + b_board.size() + aw_todo.size() + w_todo.size() + b_todo.size() > 0)
      fail($sformatf("bus: transfers left after draining: AW %0d+%0d, W %0d+%0d, B %0d+%0d", aw_todo.size(),
                     aw_board.size(), w_todo.size(), w_board.size(), b_todo.size(), b_board.size()));
    if (responses_back != bursts_sent)
      fail($sformatf("bus: %0d bursts sent but %0d responses back", bursts_sent, responses_back));
    $display("bus drained: %0d bursts since the last reset, %0d responses", bursts_sent, responses_back);
    $display("bursts out: %0d FIXED, %0d INCR (%0d longer than 16), %0d WRAP; W ahead of AW in %0d cycles",
             burst_types[0], burst_types[1], long_bursts, burst_types[2], w_ahead_cycles);
    if (burst_types[0] == 0 || burst_types[1] == 0 || burst_types[2] == 0 || long_bursts == 0 || w_ahead_cycles == 0)
      fail("bus: a burst type, a long burst or W ahead of AW was never seen");
    if (bus_latency_count == 0) fail("bus: no transfer measured at full rate");
    $display("FIGURE bus_latency_cycles %0d", bus_latency_max);
    $display("FIGURE bus_throughput_pct %0.2f", 100.0 * real'(min_handshakes()) / real'(measure_cycles));
    traffic_on = 0;
    drain_stream();
  endtask

  function automatic int min_handshakes();
    int least;
    least = handshakes[0];
    foreach (handshakes[index]) if (handshakes[index] < least) least = handshakes[index];
    return least;
  endfunction

  // Load one case of vectors
  function automatic bit load_case(string folder, string name);
    string stim_file;
    string expect_file;
    int handle;
    stim_file = {folder, "/", name, ".stim.hex"};
    expect_file = {folder, "/", name, ".expect.hex"};
    foreach (stim_mem[i]) stim_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = {2'b01, 130'd0};
    handle = $fopen(stim_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", stim_file));
      return 0;
    end
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", expect_file));
      return 0;
    end
    $fclose(handle);
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);

    replay_lines = -1;
    foreach (stim_mem[i]) begin
      if (stim_mem[i][131] === 1'b1) begin
        if (stim_mem[i][130:0] !== '0) fail($sformatf("%s has no end marker (line %0d)", stim_file, i + 2));
        replay_lines = i;
        break;
      end
    end
    if (replay_lines <= 0) begin
      fail($sformatf("%s is empty or unterminated", stim_file));
      return 0;
    end
    for (int i = 0; i < replay_lines; i++) begin
      if ($isunknown(stim_mem[i]) || $isunknown(expect_mem[i]) || expect_mem[i][130] !== 1'b0) begin
        fail($sformatf("%s and %s disagree at line %0d", stim_file, expect_file, i + 2));
        return 0;
      end
    end
    $display("case %s/%s: %0d cycles", folder, name, replay_lines);
    return 1;
  endfunction

  // Replay one case cycle by cycle, against its vectors or against the reference alone
  task automatic run_case(string folder, string name, bit vectors);
    if (!load_case(folder, name)) return;
    replay_checks = 0;
    replay_mismatches = 0;
    replay_base = cycle + 1;
    replay_on = 1;
    replay_vectors = vectors;
    while (cycle < replay_base + replay_lines) begin
      @(driven);
      if (cycle == replay_base + 3) axi_rst_n = 1;
      if ((cycle - replay_base) % 1000 == 0 && vectors)
        $display("line %0d of %0d, %0d lines checked", cycle - replay_base, replay_lines, replay_checks);
      else if ((cycle - replay_base) % 1000 == 0)
        $display("line %0d of %0d, %0d sample and %0d readback beats checked", cycle - replay_base, replay_lines,
                 sample_outputs, read_outputs);
    end
    @(driven);
    replay_on = 0;
    replay_vectors = 0;
    rst_n = 0;
    if (vectors) begin
      if (replay_checks == 0) fail("no line of the case is checked");
      $display("case %s: %0d lines checked, %0d mismatches", name, replay_checks, replay_mismatches);
      if (cross_check) $display("reference compared with the vectors on %0d lines", cross_checks);
      if (latency_max >= 0) $display("sample latency %0d to %0d, readback latency %0d to %0d", latency_min,
                                     latency_max, read_latency_min, read_latency_max);
    end
  endtask

  // Release 2.1's cases at three taps: tap 2 first holds zero words, so it adds nothing until a case writes it
  task automatic test_legacy();
    string names[2];
    names = '{"config_mix", "reset_traffic"};
    start_up();
    for (int address = 0; address < 256; address++)
      for (int path = 0; path < PATHS; path++) beat_q.push_back(config_beat(coef_write_beat(path, 1, address, '0, '0)));
    wait_stream_idle();
    wait_cycles(WRITE_SPAN);
    foreach (names[i]) begin
      run_case("tests/cases", names[i], 0);
      wait_cycles(LATENCY + 4);
      $display("case %s replayed at three taps: %0d sample and %0d readback beats checked so far", names[i],
               sample_outputs, read_outputs);
    end
    if (read_outputs == 0 || sample_outputs == 0) fail("release 2.1's cases gave nothing to check");
  endtask

  // Set every input and every piece of bench state, so a random start is harmless
  function automatic void setup();
    int seed;
    int taps;
    if (!$value$plusargs("taps=%d", taps)) taps = MAX_TAPS;
    model = new(taps);
    rst_n = 0;
    axi_rst_n = 0;
    cfr_valid = 0;
    cfr_config = 0;
    cfr_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    s_aw_payload = '0;
    s_w_payload = '0;
    m_b_payload = '0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_bvalid = 0;
    bus_checks = 0;
    checks_on = 0;
    errors = 0;
    idle_pct = 5;
    read_pct = 5;
    aw_rate = 70;
    w_rate = 80;
    bready_rate = 80;
    awready_rate = 80;
    wready_rate = 80;
    bvalid_rate = 70;
    bus_latency_max = -1;
    forced_length = -1;
    foreach (first_handshake[index]) first_handshake[index] = -1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/taps3";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    cross_check = $test$plusargs("xcheck");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    replay_on = 0;
    replay_vectors = 0;
    traffic_on = 0;
    capture_on = 0;
    finishing = 0;
    bus_on = 0;
    single_beats = 0;
    measure_on = 0;
    measure_cycles = 0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    m_beats = 0;
    bursts_sent = 0;
    data_bursts_sent = 0;
    responses_back = 0;
    w_ahead_cycles = 0;
    long_bursts = 0;
    bus_latency_count = 0;
    bus_transfers = 0;
    sample_outputs = 0;
    read_outputs = 0;
    replay_lines = 0;
    replay_base = 0;
    replay_checks = 0;
    replay_mismatches = 0;
    cross_checks = 0;
    release_cycle = 0;
    fall_cycle = 0;
    axi_release_cycle = 0;
    strobed = 0;
    next_tag = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    read_latency_min = 1 << 30;
    read_latency_max = -1;
    run_start = 0;
    run_length = 0;
    window_start = 0;
    window_end = -1;
    load_first = -1;
    load_last = -1;
    foreach (handshakes[index]) handshakes[index] = 0;
    foreach (burst_types[index]) burst_types[index] = 0;
    foreach (payload_patterns[index]) payload_patterns[index] = 0;
    foreach (image[k]) image[k] = '0;
  endfunction

  // Pick the run
  initial begin
    @(driven);
    $display("test %s", test_name);
    checks_on = 1;
    case (test_name)
      "workload": test_workload();
      "early_ends": test_early_ends();
      "reset_window": test_reset_window();
      "header_checks": test_header_checks();
      "operations": test_operations();
      "resets": test_resets();
      "bus": test_bus();
      "legacy": test_legacy();
      "replay": begin
        bus_checks = 1;
        if (case_name == "") fail("+test=replay needs +case=NAME");
        else run_case(cases_dir, case_name, 1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
