// Release 2.1 term pipeline

module term_candidate #(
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

  // Tap terms, cycle 19
  output logic [TAPS-1:0]              term_valid,
  output logic signed [TAPS-1:0][28:0] term_i,
  output logic signed [TAPS-1:0][28:0] term_q,

  // Sum, cycles 21 and 22
  output logic                         out_valid,
  output logic [15:0]                  out_i,
  output logic [15:0]                  out_q,
  output logic                         clip
);

  for (genvar m = 0; m < TAPS; m++) begin : g_term
    tap_term u_term (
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

  tap_sum #(
    .TAPS(TAPS)
  ) u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .slot_valid(slot_valid),
    .term_valid(term_valid),
    .term_i    (term_i),
    .term_q    (term_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .clip      (clip)
  );

endmodule
