// Figures of one cluster-table entry, clocked only when its bank's port writes it.
module clenc_cluster_entry
  import clenc_front_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     test_en,
  input  logic     write,
  input  figures_t next,
  output figures_t figures
);

  logic entry_clock;

  clenc_clock_gate u_gate (
    .clk(clk),
    .enable(write),
    .test_en(test_en),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      figures <= '0;
    end else begin
      figures <= next;
    end
  end

endmodule
