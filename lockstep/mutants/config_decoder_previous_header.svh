  logic [31:0] previous_header;

  // Remember the header of the last readback beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_header <= '0;
    end else if (readback_valid) begin
      previous_header <= inner_readback_data[127:96];
    end
  end

  // Return the previous header, as a header ring read one entry behind
  assign readback_data = readback_valid ? {previous_header, inner_readback_data[95:0]} : inner_readback_data;
