// Tap sum and output register

module tap_sum #(
  parameter int TAPS = dpd_pkg::TAPS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Slot and tap terms, cycle 20
  input  logic                         slot_valid,
  input  logic [TAPS-1:0]              term_valid,
  input  logic signed [TAPS-1:0][28:0] term_i,
  input  logic signed [TAPS-1:0][28:0] term_q,

  // Output port registers, cycle 22
  output logic                         out_valid,
  output logic [15:0]                  out_i,
  output logic [15:0]                  out_q
);

  // Three taps of 29 bits need 31
  localparam int SW = 31;

  // Add the terms of valid entries and the rounding constant
  logic signed [SW-1:0] total_i;
  logic signed [SW-1:0] total_q;

  always_comb begin
    total_i = SW'(128);
    total_q = SW'(128);
    for (int m = 0; m < TAPS; m++) begin
      if (term_valid[m]) begin
        total_i = total_i + SW'(signed'(term_i[m]));
        total_q = total_q + SW'(signed'(term_q[m]));
      end
    end
  end

  logic sum_valid;
  logic signed [SW-1:0] sum_i;
  logic signed [SW-1:0] sum_q;
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= slot_valid;
    end
  end

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (slot_valid),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // Scale and saturate
  logic signed [SW-9:0] scaled_i;
  logic signed [SW-9:0] scaled_q;
  logic [15:0] limited_i;
  logic [15:0] limited_q;

  assign scaled_i = sum_i[SW-1:8];
  assign scaled_q = sum_q[SW-1:8];

  always_comb begin
    if (scaled_i > 23'sd32767) begin
      limited_i = 16'h7fff;
    end else if (scaled_i < -23'sd32768) begin
      limited_i = 16'h8000;
    end else begin
      limited_i = scaled_i[15:0];
    end
  end

  always_comb begin
    if (scaled_q > 23'sd32767) begin
      limited_q = 16'h7fff;
    end else if (scaled_q < -23'sd32768) begin
      limited_q = 16'h8000;
    end else begin
      limited_q = scaled_q[15:0];
    end
  end

  // Load a sample, then load zero once after it
  logic output_load;
  logic output_clk;

  // Keep the gate open in reset as well. The reset can be low from power-up with no falling
  // edge, and the clear must then act at a clock edge, or the lanes get power-up content.
  assign output_load = sum_valid | out_valid | !rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_load),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (sum_valid) begin
      out_i <= limited_i;
      out_q <= limited_q;
    end else begin
      out_i <= '0;
      out_q <= '0;
    end
  end

endmodule
