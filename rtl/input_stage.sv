// Input stage

module input_stage
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 cfr_valid,
  input  logic                                 cfr_config,
  input  logic [127:0]                         cfr_data,

  output logic                                 beat_valid,
  output logic                                 beat_config,
  output logic [127:0]                         beat_data,

  output logic                                 smp_valid,
  output logic [PATHS-1:0][SAMPLE_WIDTH-1:0]   smp_i,
  output logic [PATHS-1:0][SAMPLE_WIDTH-1:0]   smp_q
);

  logic [PATHS-1:0][2*SAMPLE_WIDTH-1:0] lanes;
  logic                                 sample_clk;

  // Register the port valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cfr_valid;
    end
  end

  // Register the port payload
  always_ff @(posedge clk) begin
    beat_config <= cfr_config;
    beat_data <= cfr_data;
  end

  // Mark sample beats for the paths
  // This flop has no reset, because the cleared port register feeds it 0 from the first edge of a reset.
  always_ff @(posedge clk) begin
    smp_valid <= beat_valid && !beat_config;
  end

  // Split the lanes of sample beats
  clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (beat_valid && !beat_config),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    lanes <= beat_data;
  end

  // Unpack I and Q of each lane
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      smp_i[p] = lanes[p][SAMPLE_WIDTH-1:0];
      smp_q[p] = lanes[p][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    end
  end

endmodule
