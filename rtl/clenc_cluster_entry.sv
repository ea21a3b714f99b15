// Figures of one cluster-table entry, clocked only when the entry is written.
module clenc_cluster_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        write,
  input  logic [19:0] write_size,
  input  logic [28:0] write_sum_x,
  input  logic [27:0] write_sum_y,
  input  logic [9:0]  write_x_min,
  input  logic [9:0]  write_x_max,
  input  logic [8:0]  write_y_min,
  output logic [19:0] size,
  output logic [28:0] sum_x,
  output logic [27:0] sum_y,
  output logic [9:0]  x_min,
  output logic [9:0]  x_max,
  output logic [8:0]  y_min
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
      size <= '0;
      sum_x <= '0;
      sum_y <= '0;
      x_min <= '0;
      x_max <= '0;
      y_min <= '0;
    end else begin
      size <= write_size;
      sum_x <= write_sum_x;
      sum_y <= write_sum_y;
      x_min <= write_x_min;
      x_max <= write_x_max;
      y_min <= write_y_min;
    end
  end

endmodule
