// ============================================================================
// rja_reset_sync.sv
// Two-stage reset synchronizer with scan bypass
// ============================================================================

module rja_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end else begin : g_sync_assert
    // Both edges follow clk, so this pair samples the reset pin as data
    // and carries no reset of its own.
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
