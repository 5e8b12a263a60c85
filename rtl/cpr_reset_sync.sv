// Reset synchronizer

module cpr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hold the reset off in test mode
  // An OR keeps rst_n off every path but the two stages; a bypass mux was
  // mapped with a consensus term that let rst_n reach the logic directly.
  assign rst_n_sync = stage2 | test_mode;

endmodule
