module tfp_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // a synchronously asserted copy changes only at clock edges, for logic
  // whose outputs must never move between edges
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= reset_in_n;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // scan test drives the reset straight from its port
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
