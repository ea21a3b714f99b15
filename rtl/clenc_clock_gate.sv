// Latch-based clock gate with a test enable.
module clenc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_en),
    .GCLK(gated_clk)
  );

endmodule
