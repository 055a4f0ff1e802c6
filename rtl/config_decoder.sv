// Configuration decoder

module config_decoder
  import dpd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              beat_valid,
  input  logic                              beat_config,
  input  logic [127:0]                      beat_data,

  output logic [PATHS-1:0]                  thr_valid,
  output logic                              thr_write,
  output logic [3:0]                        thr_index,
  output logic [MAG_WIDTH-1:0]              thr_data,

  output logic [PATHS-1:0]                  cfg_valid,
  output logic                              cfg_write,
  output logic                              cfg_pair,
  output logic [ADDR_WIDTH-1:0]             cfg_addr,
  output logic [RB_WIDTH-1:0]               cfg_data,

  input  logic [PATHS-1:0][RB_WIDTH-1:0]    rb_data,

  output logic                              readback_valid,
  output logic [127:0]                      readback_data
);

  // Count cycles from the beat's sampling edge, with partition cycle 0 at DECODE
  localparam int DECODE = 2;
  localparam int THR_PORT = DECODE + THR_CYCLE;
  localparam int CFG_PORT = DECODE + CFG_CYCLE;
  localparam int RB_PORT = DECODE + RB_CYCLE;
  localparam int MERGE = DECODE + OUT_CYCLE;

  logic [31:0]          header;
  logic [RB_WIDTH-1:0]  payload;
  logic [3:0]           operation;
  logic                 threshold_op;
  logic                 coefficient_op;
  logic                 write_op;
  logic                 index_ok;
  logic                 pair_ok;
  logic                 read_leaving;
  logic                 threshold_clk;
  logic                 coefficient_clk;

  // Request line up to the coefficient port, with the decoded fields at DECODE-1
  logic                   line_thr     [DECODE:CFG_PORT-1];
  logic                   line_cfg     [DECODE:CFG_PORT-1];
  logic                   line_write   [DECODE-1:CFG_PORT-1];
  logic [1:0]             line_path    [DECODE-1:CFG_PORT-1];
  logic                   line_pair    [DECODE-1:CFG_PORT-1];
  logic [ADDR_WIDTH-1:0]  line_addr    [DECODE-1:CFG_PORT-1];
  logic [RB_WIDTH-1:0]    line_data    [DECODE-1:CFG_PORT-1];

  // Read header line from the coefficient port to the merge
  logic                   header_valid [CFG_PORT:MERGE];
  logic [31:0]            header_line  [CFG_PORT-1:MERGE];

  // Readback data line from the partition to the merge
  logic [RB_WIDTH-1:0]    rb_merged;
  logic [RB_WIDTH-1:0]    rb_line      [RB_PORT:MERGE];

  // Split the header fields
  assign header = beat_data[127:96];
  assign payload = beat_data[RB_WIDTH-1:0];
  assign operation = header[31:28];

  // Classify the operation
  assign threshold_op = (operation == OP_THR_WRITE) || (operation == OP_THR_READ);
  assign coefficient_op = (operation == OP_COEF_WRITE) || (operation == OP_COEF_READ);
  assign write_op = (operation == OP_THR_WRITE) || (operation == OP_COEF_WRITE);

  // Reject index 15 and a pair that does not exist
  assign index_ok = header[3:0] != 4'd15;
  assign pair_ok = !header[25] || (TAPS > 2);

  // Decode and shift request valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = DECODE; s < CFG_PORT; s++) begin
        line_thr[s] <= 1'b0;
        line_cfg[s] <= 1'b0;
      end
    end else begin
      line_thr[DECODE] <= beat_valid && beat_config && threshold_op && index_ok;
      line_cfg[DECODE] <= beat_valid && beat_config && coefficient_op && pair_ok;
      for (int s = DECODE + 1; s < CFG_PORT; s++) begin
        line_thr[s] <= line_thr[s-1];
        line_cfg[s] <= line_cfg[s-1];
      end
    end
  end

  // Decode request fields
  // A read has no payload, so its header rides in the low payload bits to the merge.
  assign line_write[DECODE-1] = write_op;
  assign line_path[DECODE-1] = header[27:26];
  assign line_pair[DECODE-1] = header[25];
  assign line_addr[DECODE-1] = header[7:0];
  assign line_data[DECODE-1] = write_op ? payload : {payload[RB_WIDTH-1:32], header};

  // Shift request fields behind a request
  for (genvar s = DECODE; s < CFG_PORT; s++) begin : g_request_line
    logic                   stage_load;
    logic                   stage_clk;
    logic                   stage_write;
    logic [1:0]             stage_path;
    logic                   stage_pair;
    logic [ADDR_WIDTH-1:0]  stage_addr;
    logic [RB_WIDTH-1:0]    stage_data;

    if (s == DECODE) begin : g_decode
      assign stage_load = beat_valid && beat_config;
    end else begin : g_shift
      assign stage_load = line_thr[s-1] || line_cfg[s-1];
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_load),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_write <= line_write[s-1];
      stage_path <= line_path[s-1];
      stage_pair <= line_pair[s-1];
      stage_addr <= line_addr[s-1];
      stage_data <= line_data[s-1];
    end

    assign line_write[s] = stage_write;
    assign line_path[s] = stage_path;
    assign line_pair[s] = stage_pair;
    assign line_addr[s] = stage_addr;
    assign line_data[s] = stage_data;
  end

  // Fan threshold requests out to the paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_valid <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        thr_valid[p] <= line_thr[THR_PORT-1] && (line_path[THR_PORT-1] == 2'(p));
      end
    end
  end

  // Hold threshold request fields
  clock_gate u_threshold_gate (
    .clk      (clk),
    .enable   (line_thr[THR_PORT-1]),
    .scan_en  (scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    thr_write <= line_write[THR_PORT-1];
    thr_index <= line_addr[THR_PORT-1][3:0];
    thr_data <= line_data[THR_PORT-1][MAG_WIDTH-1:0];
  end

  // Fan coefficient requests out to the paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        cfg_valid[p] <= line_cfg[CFG_PORT-1] && (line_path[CFG_PORT-1] == 2'(p));
      end
    end
  end

  // Hold coefficient request fields
  clock_gate u_coefficient_gate (
    .clk      (clk),
    .enable   (line_cfg[CFG_PORT-1]),
    .scan_en  (scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    cfg_write <= line_write[CFG_PORT-1];
    cfg_pair <= line_pair[CFG_PORT-1];
    cfg_addr <= line_addr[CFG_PORT-1];
    cfg_data <= line_data[CFG_PORT-1];
  end

  // Take reads off the request line
  assign read_leaving = (line_thr[CFG_PORT-1] || line_cfg[CFG_PORT-1]) && !line_write[CFG_PORT-1];

  // Delay read valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = CFG_PORT; s <= MERGE; s++) begin
        header_valid[s] <= 1'b0;
      end
    end else begin
      header_valid[CFG_PORT] <= read_leaving;
      for (int s = CFG_PORT + 1; s <= MERGE; s++) begin
        header_valid[s] <= header_valid[s-1];
      end
    end
  end

  // Merge readback of the four paths
  // Only the addressed path answers a read, and the others hold rb_data at 0.
  always_comb begin
    rb_merged = '0;
    for (int p = 0; p < PATHS; p++) begin
      rb_merged = rb_merged | rb_data[p];
    end
  end

  assign rb_line[RB_PORT] = rb_merged;

  // Delay read headers and readback data to the merge
  assign header_line[CFG_PORT-1] = line_data[CFG_PORT-1][31:0];

  for (genvar s = CFG_PORT; s <= MERGE; s++) begin : g_read_line
    logic         stage_load;
    logic         stage_clk;
    logic [31:0]  stage_header;

    if (s == CFG_PORT) begin : g_take
      assign stage_load = read_leaving;
    end else begin : g_shift
      assign stage_load = header_valid[s-1];
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_load),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_header <= header_line[s-1];
    end

    assign header_line[s] = stage_header;

    // Carry readback data under its header's gate
    if (s > RB_PORT) begin : g_readback
      logic [RB_WIDTH-1:0] stage_readback;

      always_ff @(posedge stage_clk) begin
        stage_readback <= rb_line[s-1];
      end

      assign rb_line[s] = stage_readback;
    end
  end

  // Form the readback beat
  assign readback_valid = header_valid[MERGE];
  assign readback_data = readback_valid ? {header_line[MERGE], rb_line[MERGE]} : '0;

endmodule
