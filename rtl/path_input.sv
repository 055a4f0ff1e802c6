// Band path input registers

module path_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Partition ports
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        thr_valid,
  input  logic        thr_write,
  input  logic [3:0]  thr_index,
  input  logic [11:0] thr_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_pair,
  input  logic [7:0]  cfg_addr,
  input  logic [95:0] cfg_data,

  // Sample, cycle 1
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,

  // Threshold request, cycle 9
  output logic        threshold_valid,
  output logic        threshold_write,
  output logic [3:0]  threshold_index,
  output logic [11:0] threshold_data,

  // Coefficient request, cycle 11
  output logic        coef_valid,
  output logic        coef_write,
  output logic        coef_pair,
  output logic [7:0]  coef_address,
  output logic [95:0] coef_data
);

  logic sample_clk;
  logic threshold_clk;
  logic coef_clk;

  // Sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (smp_valid),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // Request valids, cleared synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_valid <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      threshold_valid <= thr_valid;
      coef_valid <= cfg_valid;
    end
  end

  // Threshold request
  clock_gate u_threshold_gate (
    .clk      (clk),
    .enable   (thr_valid),
    .scan_en  (scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_write <= thr_write;
    threshold_index <= thr_index;
    threshold_data <= thr_data;
  end

  // Coefficient request
  clock_gate u_coef_gate (
    .clk      (clk),
    .enable   (cfg_valid),
    .scan_en  (scan_en),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_write <= cfg_write;
    coef_pair <= cfg_pair;
    coef_address <= cfg_addr;
    coef_data <= cfg_data;
  end

endmodule
