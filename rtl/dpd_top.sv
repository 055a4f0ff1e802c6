// Actuator top level

module dpd_top
  import dpd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Sample input
  input  logic         cfr_valid,
  input  logic         cfr_config,
  input  logic [127:0] cfr_data,

  // Sample output
  output logic         dac_valid,
  output logic         dac_config,
  output logic [127:0] dac_data,

  // Passing bus, slave side
  input  logic [3:0]   s_axi_awid,
  input  logic [31:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [63:0]  s_axi_wdata,
  input  logic [7:0]   s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,

  // Passing bus, master side
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_wdata,
  output logic [7:0]   m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                                port_rst_n;
  logic                                core_rst_n;
  logic                                      bus_rst_n;

  logic                                beat_valid;
  logic                                beat_config;
  logic [127:0]                        beat_data;

  logic                                smp_valid;
  logic [PATHS-1:0][SAMPLE_WIDTH-1:0]  smp_i;
  logic [PATHS-1:0][SAMPLE_WIDTH-1:0]  smp_q;

  logic [PATHS-1:0]                    thr_valid;
  logic                                thr_write;
  logic [3:0]                          thr_index;
  logic [MAG_WIDTH-1:0]                thr_data;

  logic [PATHS-1:0]                    cfg_valid;
  logic                                cfg_write;
  logic                                cfg_pair;
  logic [ADDR_WIDTH-1:0]               cfg_addr;
  logic [RB_WIDTH-1:0]                 cfg_data;

  logic [PATHS-1:0][SEG_WIDTH-1:0]     seg_out;
  logic [PATHS-1:0][SEG_WIDTH-1:0]     seg_in;

  logic [PATHS-1:0][RB_WIDTH-1:0]      rb_data;
  logic                                readback_valid;
  logic [127:0]                        readback_data;

  logic [PATHS-1:0]                    out_valid;
  logic [PATHS-1:0][SAMPLE_WIDTH-1:0]  out_i;
  logic [PATHS-1:0][SAMPLE_WIDTH-1:0]  out_q;

  logic [3:0]                          bus_awid;
  logic [31:0]                         bus_awaddr;
  logic [7:0]                          bus_awlen;
  logic [2:0]                          bus_awsize;
  logic [1:0]                          bus_awburst;
  logic                                bus_awlock;
  logic [3:0]                          bus_awcache;
  logic [2:0]                          bus_awprot;
  logic                                bus_awvalid;
  logic                                bus_awready;
  logic [63:0]                         bus_wdata;
  logic [7:0]                          bus_wstrb;
  logic                                bus_wlast;
  logic                                bus_wvalid;
  logic                                bus_wready;
  logic [3:0]                          bus_bid;
  logic [1:0]                          bus_bresp;
  logic                                bus_bvalid;
  logic                                bus_bready;

  // Derive the port register reset
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_port_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (port_rst_n)
  );

  // Derive the decoder and partition reset
  // Assert it on clock edges too, so that no request on its way to a threshold register or an
  // SRAM changes inside a setup window.
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // Derive the passing-bus reset
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_bus_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (bus_rst_n)
  );

  // Take input beats and split the lanes
  input_stage u_input_stage (
    .clk         (clk),
    .rst_n       (port_rst_n),
    .scan_en     (scan_en),
    .cfr_valid   (cfr_valid),
    .cfr_config  (cfr_config),
    .cfr_data    (cfr_data),
    .beat_valid  (beat_valid),
    .beat_config (beat_config),
    .beat_data   (beat_data),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q)
  );

  // Decode configuration beats
  config_decoder u_config_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_config    (beat_config),
    .beat_data      (beat_data),
    .thr_valid      (thr_valid),
    .thr_write      (thr_write),
    .thr_index      (thr_index),
    .thr_data       (thr_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_pair       (cfg_pair),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .rb_data        (rb_data),
    .readback_valid (readback_valid),
    .readback_data  (readback_data)
  );

  // Connect band path a1
  dpd_path u_path_a1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .smp_valid (smp_valid),
    .smp_i     (smp_i[0]),
    .smp_q     (smp_q[0]),
    .thr_valid (thr_valid[0]),
    .thr_write (thr_write),
    .thr_index (thr_index),
    .thr_data  (thr_data),
    .cfg_valid (cfg_valid[0]),
    .cfg_write (cfg_write),
    .cfg_pair  (cfg_pair),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .seg_out   (seg_out[0]),
    .seg_in    (seg_in[0]),
    .rb_valid  (),
    .rb_data   (rb_data[0]),
    .out_valid (out_valid[0]),
    .out_i     (out_i[0]),
    .out_q     (out_q[0])
  );

  // Connect band path a2
  dpd_path u_path_a2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .smp_valid (smp_valid),
    .smp_i     (smp_i[1]),
    .smp_q     (smp_q[1]),
    .thr_valid (thr_valid[1]),
    .thr_write (thr_write),
    .thr_index (thr_index),
    .thr_data  (thr_data),
    .cfg_valid (cfg_valid[1]),
    .cfg_write (cfg_write),
    .cfg_pair  (cfg_pair),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .seg_out   (seg_out[1]),
    .seg_in    (seg_in[1]),
    .rb_valid  (),
    .rb_data   (rb_data[1]),
    .out_valid (out_valid[1]),
    .out_i     (out_i[1]),
    .out_q     (out_q[1])
  );

  // Connect band path b1
  dpd_path u_path_b1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .smp_valid (smp_valid),
    .smp_i     (smp_i[2]),
    .smp_q     (smp_q[2]),
    .thr_valid (thr_valid[2]),
    .thr_write (thr_write),
    .thr_index (thr_index),
    .thr_data  (thr_data),
    .cfg_valid (cfg_valid[2]),
    .cfg_write (cfg_write),
    .cfg_pair  (cfg_pair),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .seg_out   (seg_out[2]),
    .seg_in    (seg_in[2]),
    .rb_valid  (),
    .rb_data   (rb_data[2]),
    .out_valid (out_valid[2]),
    .out_i     (out_i[2]),
    .out_q     (out_q[2])
  );

  // Connect band path b2
  dpd_path u_path_b2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .smp_valid (smp_valid),
    .smp_i     (smp_i[3]),
    .smp_q     (smp_q[3]),
    .thr_valid (thr_valid[3]),
    .thr_write (thr_write),
    .thr_index (thr_index),
    .thr_data  (thr_data),
    .cfg_valid (cfg_valid[3]),
    .cfg_write (cfg_write),
    .cfg_pair  (cfg_pair),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .seg_out   (seg_out[3]),
    .seg_in    (seg_in[3]),
    .rb_valid  (),
    .rb_data   (rb_data[3]),
    .out_valid (out_valid[3]),
    .out_i     (out_i[3]),
    .out_q     (out_q[3])
  );

  // Tie off the top's chains until scan insertion
  assign scan_out[19:16] = 4'b0000;

  // Exchange sibling segments
  segment_exchange u_segment_exchange (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .seg_out (seg_out),
    .seg_in  (seg_in)
  );

  // Merge the output beat
  output_align u_output_align (
    .clk            (clk),
    .rst_n          (port_rst_n),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .dac_valid      (dac_valid),
    .dac_config     (dac_config),
    .dac_data       (dac_data)
  );

  // Register the passing bus at the west edge
  axi_write_slice u_axi_slice_west (
    .clk        (clk),
    .rst_n      (bus_rst_n),
    .scan_en    (scan_en),
    .s_awid     (s_axi_awid),
    .s_awaddr   (s_axi_awaddr),
    .s_awlen    (s_axi_awlen),
    .s_awsize   (s_axi_awsize),
    .s_awburst  (s_axi_awburst),
    .s_awlock   (s_axi_awlock),
    .s_awcache  (s_axi_awcache),
    .s_awprot   (s_axi_awprot),
    .s_awvalid  (s_axi_awvalid),
    .s_awready  (s_axi_awready),
    .s_wdata    (s_axi_wdata),
    .s_wstrb    (s_axi_wstrb),
    .s_wlast    (s_axi_wlast),
    .s_wvalid   (s_axi_wvalid),
    .s_wready   (s_axi_wready),
    .s_bid      (s_axi_bid),
    .s_bresp    (s_axi_bresp),
    .s_bvalid   (s_axi_bvalid),
    .s_bready   (s_axi_bready),
    .m_awid     (bus_awid),
    .m_awaddr   (bus_awaddr),
    .m_awlen    (bus_awlen),
    .m_awsize   (bus_awsize),
    .m_awburst  (bus_awburst),
    .m_awlock   (bus_awlock),
    .m_awcache  (bus_awcache),
    .m_awprot   (bus_awprot),
    .m_awvalid  (bus_awvalid),
    .m_awready  (bus_awready),
    .m_wdata    (bus_wdata),
    .m_wstrb    (bus_wstrb),
    .m_wlast    (bus_wlast),
    .m_wvalid   (bus_wvalid),
    .m_wready   (bus_wready),
    .m_bid      (bus_bid),
    .m_bresp    (bus_bresp),
    .m_bvalid   (bus_bvalid),
    .m_bready   (bus_bready)
  );

  // Register the passing bus at the east edge
  axi_write_slice u_axi_slice_east (
    .clk        (clk),
    .rst_n      (bus_rst_n),
    .scan_en    (scan_en),
    .s_awid     (bus_awid),
    .s_awaddr   (bus_awaddr),
    .s_awlen    (bus_awlen),
    .s_awsize   (bus_awsize),
    .s_awburst  (bus_awburst),
    .s_awlock   (bus_awlock),
    .s_awcache  (bus_awcache),
    .s_awprot   (bus_awprot),
    .s_awvalid  (bus_awvalid),
    .s_awready  (bus_awready),
    .s_wdata    (bus_wdata),
    .s_wstrb    (bus_wstrb),
    .s_wlast    (bus_wlast),
    .s_wvalid   (bus_wvalid),
    .s_wready   (bus_wready),
    .s_bid      (bus_bid),
    .s_bresp    (bus_bresp),
    .s_bvalid   (bus_bvalid),
    .s_bready   (bus_bready),
    .m_awid     (m_axi_awid),
    .m_awaddr   (m_axi_awaddr),
    .m_awlen    (m_axi_awlen),
    .m_awsize   (m_axi_awsize),
    .m_awburst  (m_axi_awburst),
    .m_awlock   (m_axi_awlock),
    .m_awcache  (m_axi_awcache),
    .m_awprot   (m_axi_awprot),
    .m_awvalid  (m_axi_awvalid),
    .m_awready  (m_axi_awready),
    .m_wdata    (m_axi_wdata),
    .m_wstrb    (m_axi_wstrb),
    .m_wlast    (m_axi_wlast),
    .m_wvalid   (m_axi_wvalid),
    .m_wready   (m_axi_wready),
    .m_bid      (m_axi_bid),
    .m_bresp    (m_axi_bresp),
    .m_bvalid   (m_axi_bvalid),
    .m_bready   (m_axi_bready)
  );

endmodule
