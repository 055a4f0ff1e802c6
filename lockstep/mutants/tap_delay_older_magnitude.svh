  logic [11:0] older_magnitude;

  // Keep the tap 1 magnitude that the last valid slot at the gain stage replaced
  always_ff @(posedge clk) begin
    if (stage_valid[14]) begin
      older_magnitude <= inner_tap_magnitude[1];
    end
  end

  // Give tap 1 the older entry, as a ring read pointer one entry behind
  always_comb begin
    tap_magnitude = inner_tap_magnitude;
    tap_magnitude[1] = older_magnitude;
  end
