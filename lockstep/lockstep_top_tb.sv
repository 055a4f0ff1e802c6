// Lockstep bench of the top level

`timescale 1ns/100ps

module lockstep_top_tb;

  import lockstep_pkg::*;

  localparam int PERIOD = 10;
  localparam int REPORT_LIMIT = 12;
  localparam int WRITE_BURST = 8;
  localparam int WRITE_OFFSETS = WRITE_BURST + 16;
  localparam int READ_BURST = 4;
  localparam int READ_OFFSETS = READ_BURST + 27;

  // Inputs, shared by both copies
  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         cfr_valid;
  logic         cfr_config;
  logic [127:0] cfr_data;
  logic [3:0]   s_axi_awid;
  logic [31:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awlock;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic [63:0]  s_axi_wdata;
  logic [7:0]   s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_bready;
  logic         m_axi_awready;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;

  // Outputs of the reference
  logic         ref_dac_valid;
  logic         ref_dac_config;
  logic [127:0] ref_dac_data;
  logic         ref_s_axi_awready;
  logic         ref_s_axi_wready;
  logic [3:0]   ref_s_axi_bid;
  logic [1:0]   ref_s_axi_bresp;
  logic         ref_s_axi_bvalid;
  logic [3:0]   ref_m_axi_awid;
  logic [31:0]  ref_m_axi_awaddr;
  logic [7:0]   ref_m_axi_awlen;
  logic [2:0]   ref_m_axi_awsize;
  logic [1:0]   ref_m_axi_awburst;
  logic         ref_m_axi_awlock;
  logic [3:0]   ref_m_axi_awcache;
  logic [2:0]   ref_m_axi_awprot;
  logic         ref_m_axi_awvalid;
  logic [63:0]  ref_m_axi_wdata;
  logic [7:0]   ref_m_axi_wstrb;
  logic         ref_m_axi_wlast;
  logic         ref_m_axi_wvalid;
  logic         ref_m_axi_bready;
  logic [19:0]  ref_scan_out;

  // Outputs of the candidate
  logic         cand_dac_valid;
  logic         cand_dac_config;
  logic [127:0] cand_dac_data;
  logic         cand_s_axi_awready;
  logic         cand_s_axi_wready;
  logic [3:0]   cand_s_axi_bid;
  logic [1:0]   cand_s_axi_bresp;
  logic         cand_s_axi_bvalid;
  logic [3:0]   cand_m_axi_awid;
  logic [31:0]  cand_m_axi_awaddr;
  logic [7:0]   cand_m_axi_awlen;
  logic [2:0]   cand_m_axi_awsize;
  logic [1:0]   cand_m_axi_awburst;
  logic         cand_m_axi_awlock;
  logic [3:0]   cand_m_axi_awcache;
  logic [2:0]   cand_m_axi_awprot;
  logic         cand_m_axi_awvalid;
  logic [63:0]  cand_m_axi_wdata;
  logic [7:0]   cand_m_axi_wstrb;
  logic         cand_m_axi_wlast;
  logic         cand_m_axi_wvalid;
  logic         cand_m_axi_bready;
  logic [19:0]  cand_scan_out;

  // Release 1.3, prefixed
  ref_dpd_top u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cfr_valid     (cfr_valid),
    .cfr_config    (cfr_config),
    .cfr_data      (cfr_data),
    .dac_valid     (ref_dac_valid),
    .dac_config    (ref_dac_config),
    .dac_data      (ref_dac_data),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awlock  (s_axi_awlock),
    .s_axi_awcache (s_axi_awcache),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (ref_s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (ref_s_axi_wready),
    .s_axi_bid     (ref_s_axi_bid),
    .s_axi_bresp   (ref_s_axi_bresp),
    .s_axi_bvalid  (ref_s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .m_axi_awid    (ref_m_axi_awid),
    .m_axi_awaddr  (ref_m_axi_awaddr),
    .m_axi_awlen   (ref_m_axi_awlen),
    .m_axi_awsize  (ref_m_axi_awsize),
    .m_axi_awburst (ref_m_axi_awburst),
    .m_axi_awlock  (ref_m_axi_awlock),
    .m_axi_awcache (ref_m_axi_awcache),
    .m_axi_awprot  (ref_m_axi_awprot),
    .m_axi_awvalid (ref_m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (ref_m_axi_wdata),
    .m_axi_wstrb   (ref_m_axi_wstrb),
    .m_axi_wlast   (ref_m_axi_wlast),
    .m_axi_wvalid  (ref_m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (ref_m_axi_bready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  // Release under test
  dpd_top u_candidate (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cfr_valid     (cfr_valid),
    .cfr_config    (cfr_config),
    .cfr_data      (cfr_data),
    .dac_valid     (cand_dac_valid),
    .dac_config    (cand_dac_config),
    .dac_data      (cand_dac_data),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awlock  (s_axi_awlock),
    .s_axi_awcache (s_axi_awcache),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (cand_s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (cand_s_axi_wready),
    .s_axi_bid     (cand_s_axi_bid),
    .s_axi_bresp   (cand_s_axi_bresp),
    .s_axi_bvalid  (cand_s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .m_axi_awid    (cand_m_axi_awid),
    .m_axi_awaddr  (cand_m_axi_awaddr),
    .m_axi_awlen   (cand_m_axi_awlen),
    .m_axi_awsize  (cand_m_axi_awsize),
    .m_axi_awburst (cand_m_axi_awburst),
    .m_axi_awlock  (cand_m_axi_awlock),
    .m_axi_awcache (cand_m_axi_awcache),
    .m_axi_awprot  (cand_m_axi_awprot),
    .m_axi_awvalid (cand_m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (cand_m_axi_wdata),
    .m_axi_wstrb   (cand_m_axi_wstrb),
    .m_axi_wlast   (cand_m_axi_wlast),
    .m_axi_wvalid  (cand_m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (cand_m_axi_bready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (cand_scan_out)
  );

  // Watch the reference's SRAMs for same-word hazards
  lockstep_sram_watch u_watch_a1_0 (
    .clk(clk), .enable(u_reference.u_path_a1.u_memory.g_tap[0].memory_enable),
    .write_enable(u_reference.u_path_a1.u_memory.g_tap[0].write_enable),
    .address(u_reference.u_path_a1.u_memory.g_tap[0].address),
    .tap_read(u_reference.u_path_a1.u_memory.g_tap[0].term_access));
  lockstep_sram_watch u_watch_a1_1 (
    .clk(clk), .enable(u_reference.u_path_a1.u_memory.g_tap[1].memory_enable),
    .write_enable(u_reference.u_path_a1.u_memory.g_tap[1].write_enable),
    .address(u_reference.u_path_a1.u_memory.g_tap[1].address),
    .tap_read(u_reference.u_path_a1.u_memory.g_tap[1].term_access));
  lockstep_sram_watch u_watch_a2_0 (
    .clk(clk), .enable(u_reference.u_path_a2.u_memory.g_tap[0].memory_enable),
    .write_enable(u_reference.u_path_a2.u_memory.g_tap[0].write_enable),
    .address(u_reference.u_path_a2.u_memory.g_tap[0].address),
    .tap_read(u_reference.u_path_a2.u_memory.g_tap[0].term_access));
  lockstep_sram_watch u_watch_a2_1 (
    .clk(clk), .enable(u_reference.u_path_a2.u_memory.g_tap[1].memory_enable),
    .write_enable(u_reference.u_path_a2.u_memory.g_tap[1].write_enable),
    .address(u_reference.u_path_a2.u_memory.g_tap[1].address),
    .tap_read(u_reference.u_path_a2.u_memory.g_tap[1].term_access));
  lockstep_sram_watch u_watch_b1_0 (
    .clk(clk), .enable(u_reference.u_path_b1.u_memory.g_tap[0].memory_enable),
    .write_enable(u_reference.u_path_b1.u_memory.g_tap[0].write_enable),
    .address(u_reference.u_path_b1.u_memory.g_tap[0].address),
    .tap_read(u_reference.u_path_b1.u_memory.g_tap[0].term_access));
  lockstep_sram_watch u_watch_b1_1 (
    .clk(clk), .enable(u_reference.u_path_b1.u_memory.g_tap[1].memory_enable),
    .write_enable(u_reference.u_path_b1.u_memory.g_tap[1].write_enable),
    .address(u_reference.u_path_b1.u_memory.g_tap[1].address),
    .tap_read(u_reference.u_path_b1.u_memory.g_tap[1].term_access));
  lockstep_sram_watch u_watch_b2_0 (
    .clk(clk), .enable(u_reference.u_path_b2.u_memory.g_tap[0].memory_enable),
    .write_enable(u_reference.u_path_b2.u_memory.g_tap[0].write_enable),
    .address(u_reference.u_path_b2.u_memory.g_tap[0].address),
    .tap_read(u_reference.u_path_b2.u_memory.g_tap[0].term_access));
  lockstep_sram_watch u_watch_b2_1 (
    .clk(clk), .enable(u_reference.u_path_b2.u_memory.g_tap[1].memory_enable),
    .write_enable(u_reference.u_path_b2.u_memory.g_tap[1].write_enable),
    .address(u_reference.u_path_b2.u_memory.g_tap[1].address),
    .tap_read(u_reference.u_path_b2.u_memory.g_tap[1].term_access));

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
  int count_coef_write;
  int count_coef_read;
  int count_bad_operation;
  int count_bad_index;
  int count_bad_pair;
  int count_load_1024;
  int count_mixed_1024;
  int count_hazard_runs;
  int count_coef_read_after_write;
  int count_thr_read_after_write;
  int count_read_before_write;
  int count_write_after_write;
  int count_reset_write[];
  int count_reset_read[];
  int count_reset_alone;
  int count_bus_reset_alone;
  int count_resets_together;
  int count_reset_minimum;
  int count_reset_longer;
  int count_access_after_reset;
  int count_taken_after_reset;
  int count_access_after_bus_reset;
  int count_bus_reset_in_transfer;
  int count_readbacks;
  int count_clip_reported;
  int count_malformed_reported;
  int count_aw;
  int count_w;
  int count_b;
  int count_burst_type[3];
  int count_long_bursts;
  int count_w_ahead;

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Report a difference between the copies
  function automatic void check_port(string name, logic [127:0] reference, logic [127:0] candidate, string when);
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
    check_port("dac_valid", 128'(ref_dac_valid), 128'(cand_dac_valid), when);
    check_port("dac_config", 128'(ref_dac_config), 128'(cand_dac_config), when);
    check_port("dac_data", ref_dac_data, cand_dac_data, when);
    check_port("s_axi_awready", 128'(ref_s_axi_awready), 128'(cand_s_axi_awready), when);
    check_port("s_axi_wready", 128'(ref_s_axi_wready), 128'(cand_s_axi_wready), when);
    check_port("s_axi_bid", 128'(ref_s_axi_bid), 128'(cand_s_axi_bid), when);
    check_port("s_axi_bresp", 128'(ref_s_axi_bresp), 128'(cand_s_axi_bresp), when);
    check_port("s_axi_bvalid", 128'(ref_s_axi_bvalid), 128'(cand_s_axi_bvalid), when);
    check_port("m_axi_awid", 128'(ref_m_axi_awid), 128'(cand_m_axi_awid), when);
    check_port("m_axi_awaddr", 128'(ref_m_axi_awaddr), 128'(cand_m_axi_awaddr), when);
    check_port("m_axi_awlen", 128'(ref_m_axi_awlen), 128'(cand_m_axi_awlen), when);
    check_port("m_axi_awsize", 128'(ref_m_axi_awsize), 128'(cand_m_axi_awsize), when);
    check_port("m_axi_awburst", 128'(ref_m_axi_awburst), 128'(cand_m_axi_awburst), when);
    check_port("m_axi_awlock", 128'(ref_m_axi_awlock), 128'(cand_m_axi_awlock), when);
    check_port("m_axi_awcache", 128'(ref_m_axi_awcache), 128'(cand_m_axi_awcache), when);
    check_port("m_axi_awprot", 128'(ref_m_axi_awprot), 128'(cand_m_axi_awprot), when);
    check_port("m_axi_awvalid", 128'(ref_m_axi_awvalid), 128'(cand_m_axi_awvalid), when);
    check_port("m_axi_wdata", 128'(ref_m_axi_wdata), 128'(cand_m_axi_wdata), when);
    check_port("m_axi_wstrb", 128'(ref_m_axi_wstrb), 128'(cand_m_axi_wstrb), when);
    check_port("m_axi_wlast", 128'(ref_m_axi_wlast), 128'(cand_m_axi_wlast), when);
    check_port("m_axi_wvalid", 128'(ref_m_axi_wvalid), 128'(cand_m_axi_wvalid), when);
    check_port("m_axi_bready", 128'(ref_m_axi_bready), 128'(cand_m_axi_bready), when);
    check_port("scan_out", 128'(ref_scan_out), 128'(cand_scan_out), when);
    if (reported >= REPORT_LIMIT) finish_run();
  endfunction

  // Handshakes seen just before each edge
  bit edge_aw_s;
  bit edge_w_s;
  bit edge_b_s;
  bit edge_aw_m;
  bit edge_w_m;
  bit edge_wlast_m;
  bit [3:0] edge_awid_m;
  bit edge_b_m;
  bit edge_bus_reset;

  // Compare twice a cycle: after the inputs change, and just before the edge
  // Inputs change 1 ns after the edge and asynchronous resets may fall 5 ns after it.
  initial begin
    forever begin
      @(posedge clk);
      #4;
      if (running) compare_outputs("after the inputs");
      #5;
      if (running) compare_outputs("before the edge");
      edge_aw_s = s_axi_awvalid === 1'b1 && ref_s_axi_awready === 1'b1;
      edge_w_s = s_axi_wvalid === 1'b1 && ref_s_axi_wready === 1'b1;
      edge_b_s = ref_s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
      edge_aw_m = ref_m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1;
      edge_w_m = ref_m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1;
      edge_wlast_m = ref_m_axi_wlast === 1'b1;
      edge_awid_m = ref_m_axi_awid;
      edge_b_m = m_axi_bvalid === 1'b1 && ref_m_axi_bready === 1'b1;
      edge_bus_reset = axi_rst_n !== 1'b1;
    end
  end

  // Count readback beats of the reference
  always @(posedge clk) begin
    if (running && ref_dac_valid === 1'b1 && ref_dac_config === 1'b1) begin
      count_readbacks++;
      if (ref_dac_data[127:124] == OP_THR_READ && ref_dac_data[12]) count_clip_reported++;
      if (ref_dac_data[120]) count_malformed_reported++;
    end
  end

  // Reset pins
  // Index 0 is rst_n and 1 is axi_rst_n.
  int reset_at [2];
  int reset_length [2];
  int reset_low_edges [2];
  bit reset_low [2];
  int reset_released [2];
  bit pin_low [2];

  assign rst_n = !pin_low[0];
  assign axi_rst_n = !pin_low[1];

  // Plan a reset of either pin or both
  function automatic bit plan_reset(int which, int delay, int length);
    for (int pin = 0; pin < 2; pin++) if (which[pin] && (reset_low[pin] || reset_at[pin] >= 0)) return 0;
    for (int pin = 0; pin < 2; pin++) begin
      if (which[pin]) begin
        reset_at[pin] = cycle + delay;
        reset_length[pin] = length;
      end
    end
    if (which == 1) count_reset_alone++;
    if (which == 2) count_bus_reset_alone++;
    if (which == 3) count_resets_together++;
    if (length == 2) count_reset_minimum++;
    else count_reset_longer++;
    return 1;
  endfunction

  // Assert or release a pin now or in mid-cycle
  task automatic move_pin(int pin, bit low);
    if (chance(50)) pin_low[pin] = low;
    else begin
      fork
        begin
          #4;
          pin_low[pin] = low;
        end
      join_none
    end
  endtask

  task automatic step_resets();
    for (int pin = 0; pin < 2; pin++) begin
      if (reset_low[pin] && reset_low_edges[pin] >= reset_length[pin]) begin
        move_pin(pin, 1'b0);
        reset_low[pin] = 0;
        reset_released[pin] = cycle;
      end else if (!reset_low[pin] && reset_at[pin] >= 0 && cycle >= reset_at[pin]) begin
        move_pin(pin, 1'b1);
        reset_low[pin] = 1;
        reset_low_edges[pin] = 0;
        reset_at[pin] = -1;
        if (pin == 1 && (s_axi_awvalid || s_axi_wvalid || ref_m_axi_awvalid || ref_m_axi_wvalid || m_axi_bvalid))
          count_bus_reset_in_transfer++;
      end
    end
  endtask

  // Upstream master of the passing bus
  typedef struct packed {
    bit [3:0]  id;
    bit [31:0] address;
    bit [7:0]  length;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit        lock;
    bit [3:0]  cache;
    bit [2:0]  protection;
  } address_t;

  typedef struct packed {
    bit [63:0] data;
    bit [7:0]  strobe;
    bit        last;
    bit        first;
    int        burst_number;
  } data_t;

  address_t aw_queue[$];
  data_t    w_queue[$];
  int       aw_rate;
  int       w_rate;
  int       bready_rate;
  int       burst_rate;
  int       awready_rate;
  int       wready_rate;
  int       bvalid_rate;
  int       bursts_made;
  int       aw_taken;
  int       aw_hold;
  int       w_started;

  // Strobes of the bytes that one beat may write
  function automatic bit [7:0] lane_strobe(bit [31:0] address, bit [2:0] size);
    int bytes;
    int low;
    int high;
    bit [7:0] lanes;
    bytes = 1 << size;
    low = int'(address[2:0]);
    high = (low / bytes) * bytes + bytes - 1;
    lanes = '0;
    for (int lane = low; lane <= high; lane++) lanes[lane] = 1'b1;
    return lanes;
  endfunction

  // Make one legal burst and queue its address and data
  task automatic make_burst();
    address_t aw;
    data_t w;
    bit [31:0] beat_address;
    bit [31:0] wrap_low;
    int bytes;
    int total;
    int pick;

    // Keep lengths legal for each type (AXI-Full Burst Transfers: A Complete Guide, sections 2 and 3)
    aw.id = 4'($urandom());
    aw.size = 3'($urandom_range(3, 0));
    aw.lock = 1'($urandom());
    aw.cache = 4'($urandom());
    aw.protection = 3'($urandom());
    pick = $urandom_range(2, 0);
    aw.burst = 2'(pick);
    if (pick == 0) aw.length = 8'($urandom_range(15, 0));
    else if (pick == 2) aw.length = 8'((2 << $urandom_range(3, 0)) - 1);
    else if (chance(8)) aw.length = 8'($urandom_range(255, 16));
    else aw.length = 8'($urandom_range(15, 0));
    bytes = 1 << aw.size;
    total = (int'(aw.length) + 1) * bytes;
    aw.address = $urandom();

    // Keep INCR bursts inside one 4 KB page and WRAP bursts aligned
    if (pick == 1 && int'(aw.address[11:0]) + total > 4096) aw.address[11:0] = 12'(4096 - total);
    if (pick == 2) aw.address = aw.address & ~32'(bytes - 1);
    count_burst_type[pick]++;
    if (aw.length > 15) count_long_bursts++;
    aw_queue.push_back(aw);

    // Queue the beats with strobes inside each beat's lanes
    beat_address = aw.address;
    wrap_low = aw.address & ~32'(total - 1);
    for (int beat = 0; beat <= int'(aw.length); beat++) begin
      w.data = {$urandom(), $urandom()};
      w.strobe = lane_strobe(beat_address, aw.size) & 8'($urandom());
      w.last = beat == int'(aw.length);
      w.first = beat == 0;
      w.burst_number = bursts_made;
      w_queue.push_back(w);
      if (pick != 0) begin
        beat_address = (beat_address & ~32'(bytes - 1)) + 32'(bytes);
        if (pick == 2 && beat_address >= wrap_low + 32'(total)) beat_address = wrap_low;
      end
    end
    bursts_made++;
  endtask

  // Downstream slave of the passing bus
  bit [3:0] b_ids[$];
  int       ids_pending;
  bit [3:0] m_ids[$];
  int       m_bursts_done;

  task automatic drive_bus();
    address_t aw;
    data_t w;

    // Hold everything idle in reset and forget what was in flight
    if (edge_bus_reset || reset_low[1]) begin
      aw_queue.delete();
      w_queue.delete();
      m_ids.delete();
      b_ids.delete();
      m_bursts_done = 0;
      bursts_made = 0;
      aw_taken = 0;
      aw_hold = 0;
      w_started = 0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      m_axi_bvalid = 1'b0;
      m_axi_awready = 1'($urandom());
      m_axi_wready = 1'($urandom());
      {m_axi_bid, m_axi_bresp} = 6'($urandom());
      return;
    end

    // Retire the transfers taken at the last edge
    if (edge_aw_s) begin
      aw_queue.delete(0);
      s_axi_awvalid = 1'b0;
      aw_taken++;
      count_aw++;
    end
    if (edge_w_s) begin
      if (w_queue[0].first) w_started++;
      if (w_queue[0].first && w_queue[0].burst_number >= aw_taken) count_w_ahead++;
      w_queue.delete(0);
      s_axi_wvalid = 1'b0;
      count_w++;
    end
    if (edge_b_s) count_b++;
    if (edge_aw_m) m_ids.push_back(edge_awid_m);
    if (edge_w_m && edge_wlast_m) m_bursts_done++;
    if (edge_b_m) m_axi_bvalid = 1'b0;

    // Start bursts, right away in the first cycle after a bus reset
    // Hold back the address of some bursts until their first data beat is taken.
    if (reset_released[1] == cycle - 1) begin
      make_burst();
      count_access_after_bus_reset++;
    end else if (aw_queue.size() < 4 && chance(burst_rate)) begin
      if (aw_queue.size() == 0 && chance(30)) aw_hold = bursts_made + 1;
      make_burst();
    end

    // Present the next address and data beats
    if (!s_axi_awvalid && aw_queue.size() > 0 && w_started >= aw_hold
        && (chance(aw_rate) || reset_released[1] == cycle - 1)) begin
      aw = aw_queue[0];
      {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache,
       s_axi_awprot} = aw;
      s_axi_awvalid = 1'b1;
    end
    if (!s_axi_wvalid && w_queue.size() > 0 && (chance(w_rate) || reset_released[1] == cycle - 1)) begin
      w = w_queue[0];
      s_axi_wdata = w.data;
      s_axi_wstrb = w.strobe;
      s_axi_wlast = w.last;
      s_axi_wvalid = 1'b1;
    end
    if (!s_axi_awvalid) {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock,
                         s_axi_awcache, s_axi_awprot} = {$urandom(), $urandom()};
    if (!s_axi_wvalid) {s_axi_wdata, s_axi_wstrb, s_axi_wlast} = {$urandom(), $urandom(), $urandom()};
    s_axi_bready = chance(bready_rate);

    // Answer each burst whose address and last beat have both arrived
    while (m_ids.size() > 0 && m_bursts_done > 0) begin
      b_ids.push_back(m_ids[0]);
      m_ids.delete(0);
      m_bursts_done--;
    end
    if (!m_axi_bvalid && b_ids.size() > 0 && chance(bvalid_rate)) begin
      m_axi_bid = b_ids[0];
      m_axi_bresp = 2'($urandom());
      b_ids.delete(0);
      m_axi_bvalid = 1'b1;
    end
    if (!m_axi_bvalid) {m_axi_bid, m_axi_bresp} = 6'($urandom());
    m_axi_awready = chance(awready_rate);
    m_axi_wready = chance(wready_rate);
  endtask

  function automatic void bus_rates(bit full);
    if (full) begin
      aw_rate = 100;
      w_rate = 100;
      bready_rate = 100;
      burst_rate = 100;
      awready_rate = 100;
      wready_rate = 100;
      bvalid_rate = 100;
    end else begin
      aw_rate = $urandom_range(100, 20);
      w_rate = $urandom_range(100, 20);
      bready_rate = $urandom_range(100, 20);
      burst_rate = $urandom_range(40, 5);
      awready_rate = $urandom_range(100, 20);
      wready_rate = $urandom_range(100, 20);
      bvalid_rate = $urandom_range(100, 20);
    end
  endfunction

  // Advance to the drive point of the next cycle
  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    for (int pin = 0; pin < 2; pin++) if (reset_low[pin] && pin_low[pin]) reset_low_edges[pin]++;
    #1;
    step_resets();
    drive_bus();
    scan_in = 20'($urandom());
  endtask

  // Beat makers
  function automatic bit [127:0] sample_data();
    bit [127:0] data;
    for (int lane = 0; lane < 8; lane++) data[16*lane +: 16] = random_component();
    return data;
  endfunction

  function automatic bit [127:0] header(bit [3:0] operation, bit [1:0] path, bit pair, bit [7:0] address,
                                        bit [95:0] payload);
    bit [127:0] data;
    data[127:124] = operation;
    data[123:122] = path;
    data[121] = pair;
    data[120:104] = 17'($urandom());
    data[103:96] = address;
    data[95:0] = payload;
    return data;
  endfunction

  function automatic bit [95:0] random_payload();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit [127:0] thr_beat(bit write, bit [1:0] path, bit [3:0] index);
    if (write) count_thr_write++;
    else count_thr_read++;
    return header(write ? OP_THR_WRITE : OP_THR_READ, path, 1'($urandom()), {4'($urandom()), index},
                  random_payload());
  endfunction

  function automatic bit [127:0] coef_beat(bit write, bit [1:0] path, bit [7:0] address);
    if (write) count_coef_write++;
    else count_coef_read++;
    return header(write ? OP_COEF_WRITE : OP_COEF_READ, path, 1'b0, address,
                  write ? {random_word(), random_word()} : random_payload());
  endfunction

  function automatic bit [127:0] malformed_beat();
    int pick;
    bit [3:0] operation;
    pick = $urandom_range(2, 0);
    if (pick == 0) begin
      count_bad_operation++;
      operation = 4'($urandom_range(11, 0));
      if (operation >= 4'd1) operation = operation + 4'd4;
      return header(operation, 2'($urandom()), 1'($urandom()), 8'($urandom()), random_payload());
    end
    if (pick == 1) begin
      count_bad_index++;
      return header(chance(50) ? OP_THR_WRITE : OP_THR_READ, 2'($urandom()), 1'($urandom()),
                    {4'($urandom()), 4'd15}, random_payload());
    end
    count_bad_pair++;
    return header(chance(50) ? OP_COEF_WRITE : OP_COEF_READ, 2'($urandom()), 1'b1, 8'($urandom()),
                  random_payload());
  endfunction

  function automatic bit [127:0] random_config();
    int pick;
    pick = $urandom_range(4, 0);
    if (pick == 0) return thr_beat(1, 2'($urandom()), 4'($urandom_range(14, 0)));
    if (pick == 1) return thr_beat(0, 2'($urandom()), 4'($urandom_range(14, 0)));
    if (pick == 2) return coef_beat(1, 2'($urandom()), 8'($urandom()));
    if (pick == 3) return coef_beat(0, 2'($urandom()), 8'($urandom()));
    return malformed_beat();
  endfunction

  // Drive one beat, with a valid beat forced in the cycles just after a reset
  task automatic send(bit valid, bit is_config, bit [127:0] data);
    next_cycle();
    if (reset_released[0] >= 0 && cycle - reset_released[0] <= 2) begin
      if (!valid) begin
        valid = 1'b1;
        is_config = 1'($urandom());
        data = is_config ? random_config() : sample_data();
      end
      if (cycle == reset_released[0]) count_access_after_reset++;
      if (cycle == reset_released[0] + 2) count_taken_after_reset++;
    end
    if (valid && !is_config) count_samples++;
    cfr_valid = valid;
    cfr_config = is_config;
    cfr_data = data;
  endtask

  task automatic send_sample();
    send(1'b1, 1'b0, sample_data());
  endtask

  task automatic send_idle();
    send(1'b0, 1'($urandom()), {$urandom(), $urandom(), $urandom(), $urandom()});
  endtask

  task automatic send_config(bit [127:0] data);
    send(1'b1, 1'b1, data);
  endtask

  // Replay the workload case
  logic [131:0] stimulus [$];

  task automatic replay_workload(string file_name);
    logic [131:0] line;
    if (!read_stimulus(file_name, stimulus)) $fatal(1);
    for (int i = 0; i < stimulus.size(); i++) begin
      line = stimulus[i];
      next_cycle();
      pin_low[0] = !line[130];
      cfr_valid = line[129];
      cfr_config = line[128];
      cfr_data = line[127:0];
      if (line[129] && !line[128]) count_samples++;
      count_workload++;
    end
  endtask

  // Random samples with random gaps and configuration beats at random spacing
  task automatic random_traffic(int cycles, int reset_percent_per_thousand);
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
      if ($urandom_range(999, 0) < reset_percent_per_thousand) random_reset();
      if (chance(config_percent)) begin
        repeat ($urandom_range(chance(10) ? 8 : 1, 1)) send_config(random_config());
      end else if (gap) send_idle();
      else send_sample();
    end
  endtask

  function automatic void random_reset();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 50) void'(plan_reset(1, $urandom_range(3, 0), random_reset_length()));
    else if (pick < 75) void'(plan_reset(2, $urandom_range(3, 0), random_reset_length()));
    else void'(plan_reset(3, $urandom_range(3, 0), random_reset_length()));
  endfunction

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
        send_config(random_config());
      end
      count_gap_patterns++;
    end
  endtask

  // Back-to-back loads of 1024 beats
  task automatic load_all();
    int order [1024];
    int swap;
    int other;
    for (int i = 0; i < 1024; i++) order[i] = i;
    if (chance(50)) begin
      for (int i = 1023; i > 0; i--) begin
        other = $urandom_range(i, 0);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
    end
    for (int i = 0; i < 1024; i++) send_config(coef_beat(1, 2'(order[i] / 256), 8'(order[i] % 256)));
    count_load_1024++;
    repeat (60) send_sample();
  endtask

  task automatic mixed_configuration();
    for (int i = 0; i < 1024; i++) send_config(random_config());
    count_mixed_1024++;
    repeat (60) send_sample();
  endtask

  // Write the word that the surrounding samples read
  // Constant lanes hold every path's segments, so the word under the samples is known from the
  // reference's segments once the run has filled the pipeline.
  task automatic write_hazard();
    bit [127:0] lanes;
    bit [1:0] path;
    bit [7:0] address;
    int pick;
    lanes = sample_data();
    path = 2'($urandom());
    repeat (16) send(1'b1, 1'b0, lanes);
    address = {u_reference.seg_out[path], u_reference.seg_out[path ^ 2'd1]};
    pick = $urandom_range(4, 0);
    count_hazard_runs++;
    if (pick == 1) begin
      send_config(coef_beat(0, path, address));
      count_read_before_write++;
    end
    send_config(coef_beat(1, path, address));
    if (pick == 2) begin
      send_config(coef_beat(1, path, address));
      count_write_after_write++;
    end
    if (pick == 3 || pick == 2) begin
      send_config(coef_beat(0, path, address));
      count_coef_read_after_write++;
    end
    repeat ($urandom_range(6, 1)) send(1'b1, 1'b0, lanes);
    if (pick == 4) begin
      send_config(coef_beat(0, path, address));
      repeat (3) send(1'b1, 1'b0, lanes);
    end
  endtask

  // Read right after a write to the same place
  task automatic read_after_write();
    bit [1:0] path;
    bit [7:0] address;
    bit [3:0] index;
    path = 2'($urandom());
    address = 8'($urandom());
    index = 4'($urandom_range(14, 0));
    repeat ($urandom_range(4, 0)) send_sample();
    if (chance(50)) begin
      send_config(coef_beat(1, path, address));
      send_config(coef_beat(0, path, address));
      count_coef_read_after_write++;
    end else begin
      send_config(thr_beat(1, path, index));
      send_config(thr_beat(0, path, index));
      count_thr_read_after_write++;
    end
    repeat ($urandom_range(4, 0)) send_sample();
  endtask

  // Assert rst_n in one cycle of a write burst, then read the burst back
  task automatic reset_in_write(int offset);
    bit [1:0] paths [WRITE_BURST];
    bit [7:0] addresses [WRITE_BURST];
    repeat ($urandom_range(12, 4)) send_sample();
    if (plan_reset(chance(25) ? 3 : 1, offset + 1, random_reset_length())) count_reset_write[offset]++;
    for (int i = 0; i < WRITE_BURST; i++) begin
      paths[i] = 2'($urandom());
      addresses[i] = 8'($urandom());
      send_config(coef_beat(1, paths[i], addresses[i]));
    end
    while (reset_at[0] >= 0 || reset_low[0]) begin
      if (chance(50)) send_sample();
      else send_config(random_config());
    end
    for (int i = 0; i < WRITE_BURST; i++) send_config(coef_beat(0, paths[i], addresses[i]));
    repeat (30) send_sample();
  endtask

  // Assert rst_n in one cycle of a read's way to its readback beat
  task automatic reset_in_read(int offset);
    repeat ($urandom_range(12, 4)) send_sample();
    if (plan_reset(chance(25) ? 3 : 1, offset + 1, random_reset_length())) count_reset_read[offset]++;
    for (int i = 0; i < READ_BURST; i++) begin
      if (chance(50)) send_config(thr_beat(0, 2'($urandom()), 4'($urandom_range(14, 0))));
      else send_config(coef_beat(0, 2'($urandom()), 8'($urandom())));
    end
    while (reset_at[0] >= 0 || reset_low[0]) send_sample();
    repeat (30) send_sample();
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

  function automatic int watch_sum(int which);
    int total;
    case (which)
      0: total = u_watch_a1_0.tap_read_before_write + u_watch_a2_0.tap_read_before_write
               + u_watch_b1_0.tap_read_before_write + u_watch_b2_0.tap_read_before_write;
      1: total = u_watch_a1_0.tap_read_after_write + u_watch_a2_0.tap_read_after_write
               + u_watch_b1_0.tap_read_after_write + u_watch_b2_0.tap_read_after_write;
      2: total = u_watch_a1_1.tap_read_before_write + u_watch_a2_1.tap_read_before_write
               + u_watch_b1_1.tap_read_before_write + u_watch_b2_1.tap_read_before_write;
      3: total = u_watch_a1_1.tap_read_after_write + u_watch_a2_1.tap_read_after_write
               + u_watch_b1_1.tap_read_after_write + u_watch_b2_1.tap_read_after_write;
      default: total = u_watch_a1_0.config_read_after_write + u_watch_a2_0.config_read_after_write
                     + u_watch_b1_0.config_read_after_write + u_watch_b2_0.config_read_after_write;
    endcase
    return total;
  endfunction

  function automatic void finish_run();
    running = 0;
    zero_counts = 0;
    $display("coverage after %0d cycles:", cycle);
    count_line("workload cycles replayed", count_workload);
    count_line("sample beats", count_samples);
    count_line("gaps in the sample stream", count_gaps);
    count_line("periodic gap patterns", count_gap_patterns);
    count_line("threshold writes", count_thr_write);
    count_line("threshold reads", count_thr_read);
    count_line("coefficient writes", count_coef_write);
    count_line("coefficient reads", count_coef_read);
    count_line("malformed beats, bad operation", count_bad_operation);
    count_line("malformed beats, threshold index 15", count_bad_index);
    count_line("malformed beats, tap pair 1", count_bad_pair);
    count_line("back-to-back loads of 1024 writes", count_load_1024);
    count_line("back-to-back runs of 1024 mixed beats", count_mixed_1024);
    count_line("same-word runs", count_hazard_runs);
    count_line("tap 0 read of a word just before its write", watch_sum(0));
    count_line("tap 0 read of a word just after its write", watch_sum(1));
    count_line("tap 1 read of a word just before its write", watch_sum(2));
    count_line("tap 1 read of a word just after its write", watch_sum(3));
    count_line("SRAM readback just after a write of the word", watch_sum(4));
    count_line("coefficient read right after its write", count_coef_read_after_write);
    count_line("threshold read right after its write", count_thr_read_after_write);
    count_line("coefficient read right before its write", count_read_before_write);
    count_line("two writes of one word back to back", count_write_after_write);
    count_bins("rst_n in each cycle of a write burst", count_reset_write);
    count_bins("rst_n in each cycle of a readback", count_reset_read);
    count_line("rst_n alone", count_reset_alone);
    count_line("axi_rst_n alone", count_bus_reset_alone);
    count_line("both resets together", count_resets_together);
    count_line("resets of the minimum length, 2 cycles", count_reset_minimum);
    count_line("longer resets", count_reset_longer);
    count_line("beat in the first cycle after rst_n", count_access_after_reset);
    count_line("beat in the first taken cycle after rst_n", count_taken_after_reset);
    count_line("bus burst in the first cycle after axi_rst_n", count_access_after_bus_reset);
    count_line("axi_rst_n during a bus transfer", count_bus_reset_in_transfer);
    count_line("readback beats", count_readbacks);
    count_line("clip flags reported", count_clip_reported);
    count_line("malformed-beat flags reported", count_malformed_reported);
    count_line("AW transfers", count_aw);
    count_line("W transfers", count_w);
    count_line("B transfers", count_b);
    count_line("FIXED bursts", count_burst_type[0]);
    count_line("INCR bursts", count_burst_type[1]);
    count_line("WRAP bursts", count_burst_type[2]);
    count_line("bursts longer than 16 beats", count_long_bursts);
    count_line("W ahead of its AW", count_w_ahead);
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
    string workload;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("compare_from=%d", compare_from)) compare_from = 0;
    if (!$value$plusargs("workload=%s", workload)) begin
      $display("LOCKSTEP FAIL: no +workload=FILE");
      $fatal(1);
    end
    void'($urandom(seed));
    count_reset_write = new[WRITE_OFFSETS];
    count_reset_read = new[READ_OFFSETS];
    $display("lockstep top: seed %0d, comparing from cycle %0d", seed, compare_from);

    // Start in both resets with the inputs at rest
    for (int pin = 0; pin < 2; pin++) begin
      pin_low[pin] = 1'b1;
      reset_at[pin] = -1;
      reset_low[pin] = 0;
      reset_released[pin] = -10;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfr_valid = 1'b0;
    cfr_config = 1'b0;
    cfr_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    {m_axi_bid, m_axi_bresp} = '0;
    {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache,
     s_axi_awprot} = '0;
    {s_axi_wdata, s_axi_wstrb, s_axi_wlast} = '0;
    edge_bus_reset = 1;
    bus_rates(0);
    cycle = 0;
    running = 1;

    // Release the bus and replay the workload
    $display("phase: workload replay");
    fork
      begin
        repeat ($urandom_range(6, 2)) @(posedge clk);
        #1;
        pin_low[1] = 1'b0;
        reset_released[1] = cycle;
      end
    join_none
    replay_workload(workload);

    $display("phase: random traffic, cycle %0d", cycle);
    bus_rates(0);
    random_traffic(8000, 0);
    gap_patterns();

    $display("phase: back-to-back loads, cycle %0d", cycle);
    bus_rates(1);
    load_all();
    mixed_configuration();
    bus_rates(0);
    load_all();

    $display("phase: same-word hazards and reads after writes, cycle %0d", cycle);
    for (int i = 0; i < 80; i++) begin
      write_hazard();
      read_after_write();
      if (chance(30)) random_traffic($urandom_range(20, 1), 0);
    end

    // Sweep each reset twice, with random lengths and pins
    for (int pass = 0; pass < 2; pass++) begin
      $display("phase: rst_n in each cycle of a write burst, cycle %0d", cycle);
      for (int offset = 0; offset < WRITE_OFFSETS; offset++) reset_in_write(offset);

      $display("phase: rst_n in each cycle of a readback, cycle %0d", cycle);
      for (int offset = 0; offset < READ_OFFSETS; offset++) reset_in_read(offset);
    end

    $display("phase: random resets in random traffic, cycle %0d", cycle);
    for (int i = 0; i < 10; i++) begin
      bus_rates(chance(30));
      random_traffic(1500, 8);
    end

    // Let everything drain, then report
    $display("phase: drain, cycle %0d", cycle);
    bus_rates(0);
    random_traffic(200, 0);
    repeat (40) send_idle();
    finish_run();
  end

endmodule
