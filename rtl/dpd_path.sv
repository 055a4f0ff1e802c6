// Band path partition

module dpd_path #(
  parameter int TAPS = dpd_pkg::TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Sample in
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  // Threshold request
  input  logic        thr_valid,
  input  logic        thr_write,
  input  logic [3:0]  thr_index,
  input  logic [11:0] thr_data,

  // Coefficient request
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_pair,
  input  logic [7:0]  cfg_addr,
  input  logic [95:0] cfg_data,

  // Segment exchange
  output logic [3:0]  seg_out,
  input  logic [3:0]  seg_in,

  // Sample out
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,

  // Readback out
  output logic        rb_valid,
  output logic [95:0] rb_data
);

  // Chains are stitched in the layout
  assign scan_out = 4'b0000;

  // Input registers
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        threshold_valid;
  logic        threshold_write;
  logic [3:0]  threshold_index;
  logic [11:0] threshold_data;
  logic        coef_valid;
  logic        coef_write;
  logic        coef_pair;
  logic [7:0]  coef_address;
  logic [95:0] coef_data;

  path_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .thr_valid      (thr_valid),
    .thr_write      (thr_write),
    .thr_index      (thr_index),
    .thr_data       (thr_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_pair       (cfg_pair),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .threshold_valid(threshold_valid),
    .threshold_write(threshold_write),
    .threshold_index(threshold_index),
    .threshold_data (threshold_data),
    .coef_valid     (coef_valid),
    .coef_write     (coef_write),
    .coef_pair      (coef_pair),
    .coef_address   (coef_address),
    .coef_data      (coef_data)
  );

  // Slot valid by cycle
  logic [20:1] slot_valid;

  assign slot_valid[1] = sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid[20:2] <= '0;
    end else begin
      slot_valid[20:2] <= slot_valid[19:1];
    end
  end

  // Magnitude and phase vector
  logic [11:0] direction;
  logic        fold;
  logic [11:0] magnitude;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  cordic_vector u_cordic (
    .clk        (clk),
    .scan_en    (scan_en),
    .stage_valid(slot_valid[8:1]),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .direction  (direction),
    .fold       (fold),
    .magnitude  (magnitude)
  );

  phase_vector u_phase (
    .clk        (clk),
    .scan_en    (scan_en),
    .stage_valid(slot_valid[8:2]),
    .direction  (direction),
    .fold       (fold),
    .cosine     (cosine),
    .sine       (sine)
  );

  // Segment
  logic        threshold_read_valid;
  logic [11:0] threshold_read_data;

  segment_quantizer u_quantizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .magnitude_valid(slot_valid[9]),
    .magnitude      (magnitude),
    .threshold_valid(threshold_valid),
    .threshold_write(threshold_write),
    .threshold_index(threshold_index),
    .threshold_data (threshold_data),
    .seg_out        (seg_out),
    .read_valid     (threshold_read_valid),
    .read_data      (threshold_read_data)
  );

  // Tap history
  logic [TAPS-1:0][7:0]         tap_address;
  logic [TAPS-1:0]              tap_entry_valid;
  logic [TAPS-1:0][11:0]        tap_magnitude;
  logic signed [TAPS-1:0][11:0] tap_cosine;
  logic signed [TAPS-1:0][11:0] tap_sine;

  tap_delay #(
    .TAPS(TAPS)
  ) u_delay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stage_valid    (slot_valid[17:9]),
    .magnitude      (magnitude),
    .cosine         (cosine),
    .sine           (sine),
    .own_segment    (seg_out),
    .sibling_segment(seg_in),
    .tap_address    (tap_address),
    .tap_entry_valid(tap_entry_valid),
    .tap_magnitude  (tap_magnitude),
    .tap_cosine     (tap_cosine),
    .tap_sine       (tap_sine)
  );

  // Coefficient memories
  logic [TAPS-1:0]       tap_read_valid;
  logic [TAPS-1:0][47:0] tap_word;

  coef_memory #(
    .TAPS(TAPS)
  ) u_memory (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .coef_valid          (coef_valid),
    .coef_write          (coef_write),
    .coef_pair           (coef_pair),
    .coef_address        (coef_address),
    .coef_data           (coef_data),
    .slot_valid          (slot_valid[11]),
    .tap_entry_valid     (tap_entry_valid),
    .tap_address         (tap_address),
    .threshold_read_valid(threshold_read_valid),
    .threshold_read_data (threshold_read_data),
    .tap_read_valid      (tap_read_valid),
    .tap_word            (tap_word),
    .rb_valid            (rb_valid),
    .rb_data             (rb_data)
  );

  // Tap terms
  logic [TAPS-1:0]              term_valid;
  logic signed [TAPS-1:0][28:0] term_i;
  logic signed [TAPS-1:0][28:0] term_q;

  for (genvar m = 0; m < TAPS; m++) begin : g_term
    tap_term u_term (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .read_valid(tap_read_valid[m]),
      .word      (tap_word[m]),
      .magnitude (tap_magnitude[m]),
      .cosine    (tap_cosine[m]),
      .sine      (tap_sine[m]),
      .term_valid(term_valid[m]),
      .term_i    (term_i[m]),
      .term_q    (term_q[m])
    );
  end

  // Output
  tap_sum #(
    .TAPS(TAPS)
  ) u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .slot_valid(slot_valid[20]),
    .term_valid(term_valid),
    .term_i    (term_i),
    .term_q    (term_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

endmodule
