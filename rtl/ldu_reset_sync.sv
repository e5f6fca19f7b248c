// Reset synchronizer, both edges synchronized to clk
module ldu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  // The reset is the data input, so the clock must run while it is asserted
  always_ff @(posedge clk) begin
    stage1_q <= rst_async_n;
    stage2_q <= stage1_q;
  end

  // Scan test drives the reset straight from the port
  assign rst_sync_n = test_mode ? rst_async_n : stage2_q;

endmodule
