// Release 1.3 term pipeline

module term_reference #(
  parameter int TAPS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Coefficient words and magnitudes, cycle 14
  input  logic [TAPS-1:0]              read_valid,
  input  logic [TAPS-1:0][47:0]        word,
  input  logic [TAPS-1:0][11:0]        magnitude,

  // Phase vectors, cycle 17
  input  logic signed [TAPS-1:0][11:0] cosine,
  input  logic signed [TAPS-1:0][11:0] sine,

  // Slot valid, cycle 19
  input  logic                         slot_valid,

  // Tap terms, cycle 20
  output logic [TAPS-1:0]              term_valid,
  output logic signed [TAPS-1:0][28:0] term_i,
  output logic signed [TAPS-1:0][28:0] term_q,

  // Sum, cycles 21 and 22
  output logic                         out_valid,
  output logic [15:0]                  out_i,
  output logic [15:0]                  out_q,
  output logic                         clip
);

  // Delay the slot valid to cycle 20 as the partition does
  logic slot_valid_20;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_20 <= 1'b0;
    end else begin
      slot_valid_20 <= slot_valid;
    end
  end

  for (genvar m = 0; m < TAPS; m++) begin : g_term
    ref_tap_term u_term (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .read_valid(read_valid[m]),
      .word      (word[m]),
      .magnitude (magnitude[m]),
      .cosine    (cosine[m]),
      .sine      (sine[m]),
      .term_valid(term_valid[m]),
      .term_i    (term_i[m]),
      .term_q    (term_q[m])
    );
  end

  ref_tap_sum #(
    .TAPS(TAPS)
  ) u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .slot_valid(slot_valid_20),
    .term_valid(term_valid),
    .term_i    (term_i),
    .term_q    (term_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .clip      (clip)
  );

endmodule
