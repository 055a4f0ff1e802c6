// Passing-bus register slice

module axi_write_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Slave side
  input  logic [3:0]  s_awid,
  input  logic [31:0] s_awaddr,
  input  logic [7:0]  s_awlen,
  input  logic [2:0]  s_awsize,
  input  logic [1:0]  s_awburst,
  input  logic        s_awlock,
  input  logic [3:0]  s_awcache,
  input  logic [2:0]  s_awprot,
  input  logic        s_awvalid,
  output logic        s_awready,
  input  logic [63:0] s_wdata,
  input  logic [7:0]  s_wstrb,
  input  logic        s_wlast,
  input  logic        s_wvalid,
  output logic        s_wready,
  output logic [3:0]  s_bid,
  output logic [1:0]  s_bresp,
  output logic        s_bvalid,
  input  logic        s_bready,

  // Master side
  output logic [3:0]  m_awid,
  output logic [31:0] m_awaddr,
  output logic [7:0]  m_awlen,
  output logic [2:0]  m_awsize,
  output logic [1:0]  m_awburst,
  output logic        m_awlock,
  output logic [3:0]  m_awcache,
  output logic [2:0]  m_awprot,
  output logic        m_awvalid,
  input  logic        m_awready,
  output logic [63:0] m_wdata,
  output logic [7:0]  m_wstrb,
  output logic        m_wlast,
  output logic        m_wvalid,
  input  logic        m_wready,
  input  logic [3:0]  m_bid,
  input  logic [1:0]  m_bresp,
  input  logic        m_bvalid,
  output logic        m_bready
);

  localparam int AW_WIDTH = 57;
  localparam int W_WIDTH = 73;
  localparam int B_WIDTH = 6;

  logic [AW_WIDTH-1:0] aw_in;
  logic [AW_WIDTH-1:0] aw_out;
  logic [AW_WIDTH-1:0] aw_skid;
  logic                aw_skid_valid;
  logic                aw_accept;
  logic                aw_advance;
  logic                aw_out_load;
  logic                aw_skid_load;
  logic                aw_out_clk;
  logic                aw_skid_clk;

  logic [W_WIDTH-1:0]  w_in;
  logic [W_WIDTH-1:0]  w_out;
  logic [W_WIDTH-1:0]  w_skid;
  logic                w_skid_valid;
  logic                w_accept;
  logic                w_advance;
  logic                w_out_load;
  logic                w_skid_load;
  logic                w_out_clk;
  logic                w_skid_clk;

  logic [B_WIDTH-1:0]  b_in;
  logic [B_WIDTH-1:0]  b_out;
  logic [B_WIDTH-1:0]  b_skid;
  logic                b_skid_valid;
  logic                b_accept;
  logic                b_advance;
  logic                b_out_load;
  logic                b_skid_load;
  logic                b_out_clk;
  logic                b_skid_clk;

  // Pack channel payloads
  assign aw_in = {s_awid, s_awaddr, s_awlen, s_awsize, s_awburst, s_awlock, s_awcache, s_awprot};
  assign {m_awid, m_awaddr, m_awlen, m_awsize, m_awburst, m_awlock, m_awcache, m_awprot} = aw_out;
  assign w_in = {s_wdata, s_wstrb, s_wlast};
  assign {m_wdata, m_wstrb, m_wlast} = w_out;
  assign b_in = {m_bid, m_bresp};
  assign {s_bid, s_bresp} = b_out;

  // Pass the write address channel
  // The output register takes a new transfer when empty or taken, and the skid register
  // holds the one accepted while the output waits, so READY comes from a register.
  assign aw_accept = s_awvalid && s_awready;
  assign aw_advance = !m_awvalid || m_awready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
      s_awready <= 1'b0;
    end else if (aw_advance) begin
      m_awvalid <= aw_skid_valid || aw_accept;
      aw_skid_valid <= 1'b0;
      s_awready <= 1'b1;
    end else if (aw_accept) begin
      aw_skid_valid <= 1'b1;
      s_awready <= 1'b0;
    end
  end

  // Load the output and skid registers
  assign aw_out_load = aw_advance && (aw_skid_valid || aw_accept);
  assign aw_skid_load = !aw_advance && aw_accept;

  clock_gate u_aw_out_gate (
    .clk      (clk),
    .enable   (aw_out_load),
    .scan_en  (scan_en),
    .gated_clk(aw_out_clk)
  );

  always_ff @(posedge aw_out_clk) begin
    aw_out <= aw_skid_valid ? aw_skid : aw_in;
  end

  clock_gate u_aw_skid_gate (
    .clk      (clk),
    .enable   (aw_skid_load),
    .scan_en  (scan_en),
    .gated_clk(aw_skid_clk)
  );

  always_ff @(posedge aw_skid_clk) begin
    aw_skid <= aw_in;
  end

  // Pass the write data channel
  assign w_accept = s_wvalid && s_wready;
  assign w_advance = !m_wvalid || m_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
      s_wready <= 1'b0;
    end else if (w_advance) begin
      m_wvalid <= w_skid_valid || w_accept;
      w_skid_valid <= 1'b0;
      s_wready <= 1'b1;
    end else if (w_accept) begin
      w_skid_valid <= 1'b1;
      s_wready <= 1'b0;
    end
  end

  // Load the output and skid registers
  assign w_out_load = w_advance && (w_skid_valid || w_accept);
  assign w_skid_load = !w_advance && w_accept;

  clock_gate u_w_out_gate (
    .clk      (clk),
    .enable   (w_out_load),
    .scan_en  (scan_en),
    .gated_clk(w_out_clk)
  );

  always_ff @(posedge w_out_clk) begin
    w_out <= w_skid_valid ? w_skid : w_in;
  end

  clock_gate u_w_skid_gate (
    .clk      (clk),
    .enable   (w_skid_load),
    .scan_en  (scan_en),
    .gated_clk(w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    w_skid <= w_in;
  end

  // Return the write response channel
  assign b_accept = m_bvalid && m_bready;
  assign b_advance = !s_bvalid || s_bready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_bvalid <= 1'b0;
      b_skid_valid <= 1'b0;
      m_bready <= 1'b0;
    end else if (b_advance) begin
      s_bvalid <= b_skid_valid || b_accept;
      b_skid_valid <= 1'b0;
      m_bready <= 1'b1;
    end else if (b_accept) begin
      b_skid_valid <= 1'b1;
      m_bready <= 1'b0;
    end
  end

  // Load the output and skid registers
  assign b_out_load = b_advance && (b_skid_valid || b_accept);
  assign b_skid_load = !b_advance && b_accept;

  clock_gate u_b_out_gate (
    .clk      (clk),
    .enable   (b_out_load),
    .scan_en  (scan_en),
    .gated_clk(b_out_clk)
  );

  always_ff @(posedge b_out_clk) begin
    b_out <= b_skid_valid ? b_skid : b_in;
  end

  clock_gate u_b_skid_gate (
    .clk      (clk),
    .enable   (b_skid_load),
    .scan_en  (scan_en),
    .gated_clk(b_skid_clk)
  );

  always_ff @(posedge b_skid_clk) begin
    b_skid <= b_in;
  end

endmodule
