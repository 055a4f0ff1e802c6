// Vectoring CORDIC

module cordic_vector (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [8:1]  stage_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic [11:0] direction,
  output logic        fold,
  output logic [11:0] magnitude
);

  // X never falls below zero and peaks near 305,300, so 19 bits hold it
  localparam int XW = 19;
  localparam int YW = 20;

  logic [XW-1:0]        x_stage    [0:6];
  logic signed [YW-1:0] y_stage    [0:6];
  logic                 fold_stage [0:6];

  logic signed [16:0] wide_q;
  logic [15:0]        folded_i;
  logic signed [16:0] folded_q;
  logic [15:0]          x_fold;
  logic signed [16:0]   y_fold;
  logic                 fold_reg;
  logic fold_clk;

  // Fold the left half-plane onto the right
  assign wide_q = {sample_q[15], sample_q};
  assign folded_i = sample_i[15] ? -sample_i : sample_i;
  assign folded_q = sample_i[15] ? -wide_q : wide_q;

  clock_gate u_fold_gate (
    .clk      (clk),
    .enable   (stage_valid[1]),
    .scan_en  (scan_en),
    .gated_clk(fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    x_fold <= folded_i;
    y_fold <= folded_q;
    fold_reg <= sample_i[15];
  end

  // Scale by 4 in the wiring
  assign x_stage[0] = {1'b0, x_fold, 2'b00};
  assign y_stage[0] = {y_fold[16], y_fold, 2'b00};
  assign fold_stage[0] = fold_reg;

  // Two iterations a stage
  for (genvar k = 0; k < 6; k++) begin : g_pair
    localparam int FIRST = 2 * k;
    localparam int SECOND = 2 * k + 1;

    logic signed [YW-1:0] x_in;
    logic signed [YW-1:0] y_in;
    logic signed [YW-1:0] x_mid;
    logic signed [YW-1:0] y_mid;
    logic signed [YW-1:0] x_out;
    logic signed [YW-1:0] y_out;
    logic [XW-1:0]        x_reg;
    logic signed [YW-1:0] y_reg;
    logic                 fold_pass;
    logic pair_clk;

    assign x_in = {1'b0, x_stage[k]};
    assign y_in = y_stage[k];

    // First iteration
    assign direction[FIRST] = !y_in[YW-1];
    assign x_mid = direction[FIRST] ? x_in + (y_in >>> FIRST) : x_in - (y_in >>> FIRST);
    assign y_mid = direction[FIRST] ? y_in - (x_in >>> FIRST) : y_in + (x_in >>> FIRST);

    // Second iteration
    assign direction[SECOND] = !y_mid[YW-1];
    assign x_out = direction[SECOND] ? x_mid + (y_mid >>> SECOND) : x_mid - (y_mid >>> SECOND);
    assign y_out = direction[SECOND] ? y_mid - (x_mid >>> SECOND) : y_mid + (x_mid >>> SECOND);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_valid[k + 2]),
      .scan_en  (scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      x_reg <= x_out[XW-1:0];
      y_reg <= y_out;
      fold_pass <= fold_stage[k];
    end

    assign x_stage[k + 1] = x_reg;
    assign y_stage[k + 1] = y_reg;
    assign fold_stage[k + 1] = fold_pass;
  end

  assign fold = fold_stage[6];

  // Remove the CORDIC gain and round
  logic [29:0] scaled;
  logic gain_clk;

  assign scaled = x_stage[6] * 30'd2487 + 30'd131072;

  clock_gate u_gain_gate (
    .clk      (clk),
    .enable   (stage_valid[8]),
    .scan_en  (scan_en),
    .gated_clk(gain_clk)
  );

  // Leave out the clamp at 4095, because the rounded magnitude stays below 2,900
  always_ff @(posedge gain_clk) begin
    magnitude <= scaled[29:18];
  end

endmodule
