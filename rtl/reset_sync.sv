// Reset synchronizer

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] stages;

  generate
    if (ASYNC_ASSERT) begin : g_async_assert
      // Assert at once, release after two edges
      always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          stages <= 2'b00;
        end else begin
          stages <= {stages[0], 1'b1};
        end
      end
    end else begin : g_edge_assert
      // Assert and release after two edges
      always_ff @(posedge clk) begin
        stages <= {stages[0], rst_in_n};
      end
    end
  endgenerate

  // Bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
