// Segment exchange

module segment_exchange
  import dpd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [PATHS-1:0][SEG_WIDTH-1:0]   seg_out,
  output logic [PATHS-1:0][SEG_WIDTH-1:0]   seg_in
);

  // Swap segments between siblings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_in <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        seg_in[p] <= seg_out[p ^ 1];
      end
    end
  end

endmodule
