// Phase vector from CORDIC directions

module phase_vector (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [8:2]         stage_valid,
  input  logic [11:0]        direction,
  input  logic               fold,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // The rotated vector stays within 4,100 of the origin
  localparam int UW = 14;

  logic signed [UW-1:0] u_stage [0:6];
  logic signed [UW-1:0] v_stage [0:6];

  // Start from the inverse CORDIC gain on the real axis
  assign u_stage[0] = 14'sd2487;
  assign v_stage[0] = 14'sd0;

  // Two rotations a stage, beside the vectoring pair
  for (genvar k = 0; k < 6; k++) begin : g_pair
    localparam int FIRST = 2 * k;
    localparam int SECOND = 2 * k + 1;

    logic signed [UW-1:0] u_in;
    logic signed [UW-1:0] v_in;
    logic signed [UW-1:0] u_mid;
    logic signed [UW-1:0] v_mid;
    logic signed [UW-1:0] u_reg;
    logic signed [UW-1:0] v_reg;
    logic pair_clk;

    assign u_in = u_stage[k];
    assign v_in = v_stage[k];

    // First rotation
    assign u_mid = direction[FIRST] ? u_in - (v_in >>> FIRST) : u_in + (v_in >>> FIRST);
    assign v_mid = direction[FIRST] ? v_in + (u_in >>> FIRST) : v_in - (u_in >>> FIRST);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_valid[k + 2]),
      .scan_en  (scan_en),
      .gated_clk(pair_clk)
    );

    // Second rotation
    always_ff @(posedge pair_clk) begin
      u_reg <= direction[SECOND] ? u_mid - (v_mid >>> SECOND) : u_mid + (v_mid >>> SECOND);
      v_reg <= direction[SECOND] ? v_mid + (u_mid >>> SECOND) : v_mid - (u_mid >>> SECOND);
    end

    assign u_stage[k + 1] = u_reg;
    assign v_stage[k + 1] = v_reg;
  end

  // Round to 1.0 at 1024 and unfold
  logic signed [UW-1:0] u_round;
  logic signed [UW-1:0] v_round;
  logic signed [11:0] cosine_half;
  logic signed [11:0] sine_half;
  logic unfold_clk;

  assign u_round = u_stage[6] + 14'sd2;
  assign v_round = v_stage[6] + 14'sd2;
  assign cosine_half = u_round[13:2];
  assign sine_half = v_round[13:2];

  clock_gate u_unfold_gate (
    .clk      (clk),
    .enable   (stage_valid[8]),
    .scan_en  (scan_en),
    .gated_clk(unfold_clk)
  );

  always_ff @(posedge unfold_clk) begin
    cosine <= fold ? -cosine_half : cosine_half;
    sine <= fold ? -sine_half : sine_half;
  end

endmodule
