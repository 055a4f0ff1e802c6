// Memory tap term

module tap_term (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Coefficient word and magnitude, cycle 14
  input  logic               read_valid,
  input  logic [47:0]        word,
  input  logic [11:0]        magnitude,

  // Phase vector, cycle 17
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,

  // Rotated term, cycle 20
  output logic               term_valid,
  output logic signed [28:0] term_i,
  output logic signed [28:0] term_q
);

  // Stage valids, cycles 14 to 20
  logic [20:14] valid;

  assign valid[14] = read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[20:15] <= '0;
    end else begin
      valid[20:15] <= valid[19:14];
    end
  end

  assign term_valid = valid[20];

  // One gate a stage
  logic [19:14] stage_clk;

  for (genvar c = 14; c <= 19; c++) begin : g_gate
    clock_gate u_gate (
      .clk      (clk),
      .enable   (valid[c]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[c])
    );
  end

  // Split the word
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;
  logic signed [11:0] offset_i;
  logic signed [11:0] offset_q;
  logic signed [6:0] magnitude_low;
  logic signed [6:0] magnitude_high;

  assign gain_i = word[11:0];
  assign gain_q = word[23:12];
  assign offset_i = word[35:24];
  assign offset_q = word[47:36];
  assign magnitude_low = {1'b0, magnitude[5:0]};
  assign magnitude_high = {1'b0, magnitude[11:6]};

  // Multiply the gain by each half of the magnitude
  logic signed [17:0] product_i_low;
  logic signed [17:0] product_i_high;
  logic signed [17:0] product_q_low;
  logic signed [17:0] product_q_high;

  assign product_i_low = gain_i * magnitude_low;
  assign product_i_high = gain_i * magnitude_high;
  assign product_q_low = gain_q * magnitude_low;
  assign product_q_high = gain_q * magnitude_high;

  logic signed [17:0] gain_i_low;
  logic signed [17:0] gain_i_high;
  logic signed [17:0] gain_q_low;
  logic signed [17:0] gain_q_high;
  logic signed [11:0] offset_i_15;
  logic signed [11:0] offset_q_15;

  always_ff @(posedge stage_clk[14]) begin
    gain_i_low <= product_i_low;
    gain_i_high <= product_i_high;
    gain_q_low <= product_q_low;
    gain_q_high <= product_q_high;
    offset_i_15 <= offset_i;
    offset_q_15 <= offset_q;
  end

  // Join the halves
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic signed [11:0] offset_i_16;
  logic signed [11:0] offset_q_16;

  always_ff @(posedge stage_clk[15]) begin
    scaled_i <= (24'(gain_i_high) <<< 6) + 24'(gain_i_low);
    scaled_q <= (24'(gain_q_high) <<< 6) + 24'(gain_q_low);
    offset_i_16 <= offset_i_15;
    offset_q_16 <= offset_q_15;
  end

  // Add the offset and round to the term scale
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [16:0] piece_i;
  logic signed [16:0] piece_q;

  assign sum_i = 25'(scaled_i) + (25'(offset_i_16) <<< 10) + 25'sd128;
  assign sum_q = 25'(scaled_q) + (25'(offset_q_16) <<< 10) + 25'sd128;

  always_ff @(posedge stage_clk[16]) begin
    piece_i <= sum_i[24:8];
    piece_q <= sum_q[24:8];
  end

  // Multiply by each half of the phase vector
  logic signed [6:0] cosine_low;
  logic signed [5:0] cosine_high;
  logic signed [6:0] sine_low;
  logic signed [5:0] sine_high;

  assign cosine_low = {1'b0, cosine[5:0]};
  assign cosine_high = cosine[11:6];
  assign sine_low = {1'b0, sine[5:0]};
  assign sine_high = sine[11:6];

  logic signed [22:0] product_i_cosine_low;
  logic signed [22:0] product_i_cosine_high;
  logic signed [22:0] product_q_sine_low;
  logic signed [22:0] product_q_sine_high;
  logic signed [22:0] product_i_sine_low;
  logic signed [22:0] product_i_sine_high;
  logic signed [22:0] product_q_cosine_low;
  logic signed [22:0] product_q_cosine_high;

  assign product_i_cosine_low = piece_i * cosine_low;
  assign product_i_cosine_high = piece_i * cosine_high;
  assign product_q_sine_low = piece_q * sine_low;
  assign product_q_sine_high = piece_q * sine_high;
  assign product_i_sine_low = piece_i * sine_low;
  assign product_i_sine_high = piece_i * sine_high;
  assign product_q_cosine_low = piece_q * cosine_low;
  assign product_q_cosine_high = piece_q * cosine_high;

  logic signed [22:0] i_cosine_low;
  logic signed [22:0] i_cosine_high;
  logic signed [22:0] q_sine_low;
  logic signed [22:0] q_sine_high;
  logic signed [22:0] i_sine_low;
  logic signed [22:0] i_sine_high;
  logic signed [22:0] q_cosine_low;
  logic signed [22:0] q_cosine_high;

  always_ff @(posedge stage_clk[17]) begin
    i_cosine_low <= product_i_cosine_low;
    i_cosine_high <= product_i_cosine_high;
    q_sine_low <= product_q_sine_low;
    q_sine_high <= product_q_sine_high;
    i_sine_low <= product_i_sine_low;
    i_sine_high <= product_i_sine_high;
    q_cosine_low <= product_q_cosine_low;
    q_cosine_high <= product_q_cosine_high;
  end

  // Rotate each half
  logic signed [23:0] rotated_i_low;
  logic signed [23:0] rotated_i_high;
  logic signed [23:0] rotated_q_low;
  logic signed [23:0] rotated_q_high;

  always_ff @(posedge stage_clk[18]) begin
    rotated_i_low <= 24'(i_cosine_low) - 24'(q_sine_low);
    rotated_i_high <= 24'(i_cosine_high) - 24'(q_sine_high);
    rotated_q_low <= 24'(i_sine_low) + 24'(q_cosine_low);
    rotated_q_high <= 24'(i_sine_high) + 24'(q_cosine_high);
  end

  // Join the halves
  always_ff @(posedge stage_clk[19]) begin
    term_i <= (29'(rotated_i_high) <<< 6) + 29'(rotated_i_low);
    term_q <= (29'(rotated_q_high) <<< 6) + 29'(rotated_q_low);
  end

endmodule
