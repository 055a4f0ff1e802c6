// Tap history delay lines

module tap_delay #(
  parameter int TAPS = dpd_pkg::TAPS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [17:9]                   stage_valid,

  // Slot values
  input  logic [11:0]                   magnitude,
  input  logic signed [11:0]            cosine,
  input  logic signed [11:0]            sine,
  input  logic [3:0]                    own_segment,
  input  logic [3:0]                    sibling_segment,

  // Address stage, cycle 11
  output logic [TAPS-1:0][7:0]          tap_address,
  output logic [TAPS-1:0]               tap_entry_valid,

  // Gain stage, cycle 14
  output logic [TAPS-1:0][11:0]         tap_magnitude,

  // Rotation stage, cycle 17
  output logic signed [TAPS-1:0][11:0]  tap_cosine,
  output logic signed [TAPS-1:0][11:0]  tap_sine
);

  // Own segment, one register behind seg_out
  logic [3:0] own_delayed;
  logic own_clk;

  clock_gate u_own_gate (
    .clk      (clk),
    .enable   (stage_valid[10]),
    .scan_en  (scan_en),
    .gated_clk(own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_delayed <= own_segment;
  end

  // Align magnitude and phase with their stages
  logic [11:0] magnitude_line [9:14];
  logic [23:0] phase_line     [9:17];

  assign magnitude_line[9] = magnitude;
  assign phase_line[9] = {sine, cosine};

  for (genvar c = 10; c <= 17; c++) begin : g_line
    logic line_clk;
    logic [23:0] phase_value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_valid[c - 1]),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      phase_value <= phase_line[c - 1];
    end

    assign phase_line[c] = phase_value;

    if (c <= 14) begin : g_magnitude
      logic [11:0] magnitude_value;

      always_ff @(posedge line_clk) begin
        magnitude_value <= magnitude_line[c - 1];
      end

      assign magnitude_line[c] = magnitude_value;
    end
  end

  // Tap 0 is the slot itself
  assign tap_address[0] = {own_delayed, sibling_segment};
  assign tap_entry_valid[0] = stage_valid[11];
  assign tap_magnitude[0] = magnitude_line[14];
  assign tap_cosine[0] = phase_line[17][11:0];
  assign tap_sine[0] = phase_line[17][23:12];

  // Segment history with its valid bits
  for (genvar m = 1; m < TAPS; m++) begin : g_address_history
    logic entry_clk;
    logic entry_value;
    logic [7:0] address_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= 1'b0;
      end else begin
        entry_value <= tap_entry_valid[m - 1];
      end
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (tap_entry_valid[m - 1]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_value <= tap_address[m - 1];
    end

    assign tap_entry_valid[m] = entry_value;
    assign tap_address[m] = address_value;
  end

  // Magnitude and phase histories, each loaded only for a valid entry
  logic magnitude_entry [0:TAPS-2];
  logic phase_entry     [0:TAPS-2];

  assign magnitude_entry[0] = stage_valid[14];
  assign phase_entry[0] = stage_valid[17];

  for (genvar m = 1; m < TAPS; m++) begin : g_history
    logic magnitude_clk;
    logic phase_clk;
    logic [11:0] magnitude_value;
    logic [23:0] phase_value;

    clock_gate u_magnitude_gate (
      .clk      (clk),
      .enable   (magnitude_entry[m - 1]),
      .scan_en  (scan_en),
      .gated_clk(magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
      magnitude_value <= tap_magnitude[m - 1];
    end

    clock_gate u_phase_gate (
      .clk      (clk),
      .enable   (phase_entry[m - 1]),
      .scan_en  (scan_en),
      .gated_clk(phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      phase_value <= {tap_sine[m - 1], tap_cosine[m - 1]};
    end

    assign tap_magnitude[m] = magnitude_value;
    assign tap_cosine[m] = phase_value[11:0];
    assign tap_sine[m] = phase_value[23:12];

    // Carry the entry valid only where a later tap loads from it
    if (m < TAPS - 1) begin : g_valid
      logic magnitude_valid;
      logic phase_valid;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          magnitude_valid <= 1'b0;
          phase_valid <= 1'b0;
        end else begin
          magnitude_valid <= magnitude_entry[m - 1];
          phase_valid <= phase_entry[m - 1];
        end
      end

      assign magnitude_entry[m] = magnitude_valid;
      assign phase_entry[m] = phase_valid;
    end
  end

endmodule
