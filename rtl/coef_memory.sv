// Coefficient memories and readback

module coef_memory #(
  parameter int TAPS = dpd_pkg::TAPS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Coefficient request, cycle 11
  input  logic                  coef_valid,
  input  logic                  coef_write,
  input  logic                  coef_pair,
  input  logic [7:0]            coef_address,
  input  logic [95:0]           coef_data,

  // Tap reads, cycle 11
  input  logic                  slot_valid,
  input  logic [TAPS-1:0]       tap_entry_valid,
  input  logic [TAPS-1:0][7:0]  tap_address,

  // Threshold readback, cycle 10
  input  logic                  threshold_read_valid,
  input  logic [11:0]           threshold_read_data,

  // Coefficient words, cycle 14
  output logic [TAPS-1:0]       tap_read_valid,
  output logic [TAPS-1:0][47:0] tap_word,

  // Readback port registers, cycle 15
  output logic                  rb_valid,
  output logic [95:0]           rb_data
);

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    localparam bit PAIR = 1'(m / 2);
    localparam int HALF = m % 2;

    logic select;
    logic term_read;
    logic access;
    logic memory_enable;
    logic write_enable;
    logic read_enable;
    logic [7:0] address;
    logic [47:0] write_data;
    logic [47:0] read_data;
    logic [47:0] word;
    logic term_access;
    logic term_output;
    logic term_word;
    logic word_load;
    logic address_clk;
    logic data_clk;
    logic word_clk;

    // Pick the accesses of this tap
    assign select = coef_valid & (coef_pair == PAIR);
    assign term_read = slot_valid & tap_entry_valid[m];
    assign access = select | term_read;

    // Enable registers, cleared synchronously so that a reset never cuts an access
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_enable <= 1'b0;
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        memory_enable <= access;
        write_enable <= select & coef_write;
        read_enable <= term_read | (select & !coef_write);
      end
    end

    // Address register
    clock_gate u_address_gate (
      .clk      (clk),
      .enable   (access),
      .scan_en  (scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= select ? coef_address : tap_address[m];
    end

    // Write data register
    clock_gate u_data_gate (
      .clk      (clk),
      .enable   (select & coef_write),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      write_data <= coef_data[48*HALF +: 48];
    end

    sram_256x48 u_sram (
      .clk         (clk),
      .enable      (memory_enable),
      .write_enable(write_enable),
      .read_enable (read_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data)
    );

    // Follow the read through the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term_access <= 1'b0;
        term_output <= 1'b0;
        term_word <= 1'b0;
        word_load <= 1'b0;
      end else begin
        term_access <= term_read;
        term_output <= term_access;
        term_word <= term_output;
        word_load <= read_enable;
      end
    end

    // Read data register, with no logic after the macro outputs
    clock_gate u_word_gate (
      .clk      (clk),
      .enable   (word_load),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data;
    end

    assign tap_read_valid[m] = term_word;
    assign tap_word[m] = word;
  end

  // Carry threshold reads to the readback stage
  logic        threshold_line_valid [10:14];
  logic [11:0] threshold_line       [10:14];

  assign threshold_line_valid[10] = threshold_read_valid;
  assign threshold_line[10] = threshold_read_data;

  for (genvar c = 11; c <= 14; c++) begin : g_threshold_line
    logic line_valid;
    logic [11:0] line_data;
    logic line_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid <= 1'b0;
      end else begin
        line_valid <= threshold_line_valid[c - 1];
      end
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (threshold_line_valid[c - 1]),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_data <= threshold_line[c - 1];
    end

    assign threshold_line_valid[c] = line_valid;
    assign threshold_line[c] = line_data;
  end

  // Carry coefficient reads to the readback stage
  logic coef_line_valid [11:14];
  logic coef_line_pair  [11:14];

  assign coef_line_valid[11] = coef_valid & !coef_write;
  assign coef_line_pair[11] = coef_pair;

  for (genvar c = 12; c <= 14; c++) begin : g_coef_line
    logic line_valid;
    logic line_pair;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid <= 1'b0;
      end else begin
        line_valid <= coef_line_valid[c - 1];
      end
    end

    always_ff @(posedge clk) begin
      line_pair <= coef_line_pair[c - 1];
    end

    assign coef_line_valid[c] = line_valid;
    assign coef_line_pair[c] = line_pair;
  end

  // Merge the pair or the threshold, zero otherwise
  logic [95:0] readback;
  logic readback_load;
  logic readback_clk;

  always_comb begin
    readback = '0;
    if (coef_line_valid[14]) begin
      for (int m = 0; m < TAPS; m++) begin
        if (1'(m / 2) == coef_line_pair[14]) begin
          readback[48*(m%2) +: 48] = tap_word[m];
        end
      end
    end else if (threshold_line_valid[14]) begin
      readback[11:0] = threshold_line[14];
    end
  end

  // Load a read, then load zero once after it
  // Keep the gate open in reset as well. The reset can be low from power-up with no falling
  // edge, and the clear must then act at a clock edge, or the merge gets power-up content.
  assign readback_load = coef_line_valid[14] | threshold_line_valid[14] | rb_valid | !rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= coef_line_valid[14] | threshold_line_valid[14];
    end
  end

  clock_gate u_readback_gate (
    .clk      (clk),
    .enable   (readback_load),
    .scan_en  (scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_data <= '0;
    end else begin
      rb_data <= readback;
    end
  end

endmodule
