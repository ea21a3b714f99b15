// Reset registers: a synchronous early reset for the handshake flops, then the asynchronous clear.
module clenc_reset (
  input  logic clk,
  input  logic rst_n,        // from chip control, synchronous to clk
  input  logic scan_mode,
  output logic port_rst_n,   // synchronous clear of seg_ready and pk_valid
  output logic core_rst_n    // asynchronous clear of every other register
);

  logic sample_q;
  logic hold_q;

  // The port flops are cleared one edge ahead of the asynchronous clear, so that
  // neither bus completes a transfer while the clear is reaching the logic behind it.
  always_ff @(posedge clk) begin
    sample_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    hold_q <= sample_q;
  end

  assign port_rst_n = sample_q;

  // Scan mode holds the clear inactive, so that shifting is not disturbed.
  assign core_rst_n = hold_q | scan_mode;

endmodule
