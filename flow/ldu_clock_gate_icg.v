// Synthesis view of ldu_clock_gate: the ASAP7 integrated clock gate in place of the RTL latch and AND
module ldu_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output clk_gated
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_gated)
  );

endmodule
