// Selects the scan clock for every register in scan mode.
module clenc_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk
);

  sg13g2_mux2_2 u_mux (
    .A0(clk),
    .A1(scan_clk),
    .S(scan_mode),
    .X(core_clk)
  );

endmodule
