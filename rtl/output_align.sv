// Output alignment

module output_align
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [PATHS-1:0]                     out_valid,
  input  logic [PATHS-1:0][SAMPLE_WIDTH-1:0]   out_i,
  input  logic [PATHS-1:0][SAMPLE_WIDTH-1:0]   out_q,

  input  logic                                 readback_valid,
  input  logic [127:0]                         readback_data,

  output logic                                 dac_valid,
  output logic                                 dac_config,
  output logic [127:0]                         dac_data
);

  logic [PATHS-1:0][2*SAMPLE_WIDTH-1:0] lanes;
  logic                                 align_valid;
  logic                                 align_config;
  logic [127:0]                         align_data;

  // Pack I and Q of each lane
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      lanes[p] = {out_q[p], out_i[p]};
    end
  end

  // Merge samples and readback
  // Both sources hold their data at 0 while invalid, and a readback slot carries no samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_config <= 1'b0;
      align_data <= '0;
    end else begin
      align_valid <= (|out_valid) || readback_valid;
      align_config <= readback_valid;
      align_data <= lanes | readback_data;
    end
  end

  // Register the output port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
      dac_config <= 1'b0;
      dac_data <= '0;
    end else begin
      dac_valid <= align_valid;
      dac_config <= align_config;
      dac_data <= align_data;
    end
  end

endmodule
