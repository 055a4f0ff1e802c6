  logic         last_readback;
  logic [127:0] last_data;

  // Remember the last readback beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_readback <= 1'b0;
      last_data <= '0;
    end else begin
      last_readback <= inner_dac_valid && inner_dac_config;
      last_data <= inner_dac_data;
    end
  end

  // Keep the readback data in the idle cycle after it, as a data register whose gate missed the clear
  assign dac_valid = inner_dac_valid;
  assign dac_config = inner_dac_config;
  assign dac_data = (!inner_dac_valid && last_readback) ? last_data : inner_dac_data;
