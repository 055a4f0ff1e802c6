  logic [1:0] release_stages;

  // Follow rst_n two edges late on its release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Hold the decoder in reset two cycles past the release of rst_n
  assign inner_rst_n = release_stages[1];
