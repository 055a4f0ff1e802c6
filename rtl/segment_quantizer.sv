// Magnitude segment quantizer

module segment_quantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Magnitude, cycle 9
  input  logic        magnitude_valid,
  input  logic [11:0] magnitude,

  // Threshold request, cycle 9
  input  logic        threshold_valid,
  input  logic        threshold_write,
  input  logic [3:0]  threshold_index,
  input  logic [11:0] threshold_data,

  // Segment port register, cycle 10
  output logic [3:0]  seg_out,

  // Threshold readback, cycle 10
  output logic        read_valid,
  output logic [11:0] read_data
);

  localparam int COUNT = dpd_pkg::THRESHOLDS;

  logic [11:0] threshold [0:COUNT-1];

  // Threshold registers, written through their own gates and never reset
  for (genvar k = 0; k < COUNT; k++) begin : g_threshold
    logic load;
    logic load_clk;
    logic [11:0] value;

    assign load = threshold_valid & threshold_write & (threshold_index == 4'(k));

    clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      value <= threshold_data;
    end

    assign threshold[k] = value;
  end

  // Compare against every threshold
  logic [COUNT-1:0] reached;

  for (genvar k = 0; k < COUNT; k++) begin : g_compare
    assign reached[k] = magnitude >= threshold[k];
  end

  // Count the thresholds reached
  logic [1:0] group_count [0:4];
  logic [3:0] segment;

  for (genvar g = 0; g < 5; g++) begin : g_group
    assign group_count[g] = 2'(reached[3*g]) + 2'(reached[3*g+1]) + 2'(reached[3*g+2]);
  end

  assign segment = 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2])
                 + 4'(group_count[3]) + 4'(group_count[4]);

  logic segment_clk;

  clock_gate u_segment_gate (
    .clk      (clk),
    .enable   (magnitude_valid),
    .scan_en  (scan_en),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    seg_out <= segment;
  end

  // Read a threshold, index 15 reads 0
  logic read_request;
  logic [11:0] selected;
  logic read_clk;

  assign read_request = threshold_valid & !threshold_write;

  always_comb begin
    selected = '0;
    for (int k = 0; k < COUNT; k++) begin
      if (threshold_index == 4'(k)) begin
        selected = threshold[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request;
    end
  end

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_request),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected;
  end

endmodule
