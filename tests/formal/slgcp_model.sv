// Function of the kit's scan clock gate for the formal check of
// scripts/edge_tag_proof.py: a latch open while CLK is low takes GATE | SCE,
// and GCLK is CLK and the latch.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic latched;
  always_latch begin
    if (!CLK) latched = GATE | SCE;
  end
  assign GCLK = CLK & latched;
endmodule
