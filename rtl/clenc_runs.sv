// Takes the first run of a hit map and its previous-row window.
module clenc_runs
  import clenc_front_pkg::*;
(
  input  logic [HALF_PIXELS-1:0] hits,
  output logic                   run_valid,
  output logic [HALF_PIXELS-1:0] run_pixels,
  output logic [WINDOW-1:0]      run_window,
  output logic [3:0]             run_first,
  output logic [3:0]             run_last
);

  // Adding the lowest hit carries through the run and stops one column past it.
  logic [HALF_PIXELS-1:0] lowest;
  logic [HALF_PIXELS:0]   carried;
  logic [HALF_PIXELS:0]   beyond;

  assign lowest = hits & (~hits + 16'd1);
  assign carried = {1'b0, hits} + {1'b0, lowest};
  assign run_pixels = hits & ~carried[HALF_PIXELS-1:0];
  assign beyond = carried & ~{1'b0, hits};
  assign run_valid = hits != '0;

  // WINDOW
  // Window index i is previous-row column i - 1. The diagonal terms are the
  // columns a - 1 and b + 1 of the run from a to b.
  logic [WINDOW-1:0] vertical;
  logic [WINDOW-1:0] diagonal_left;
  logic [WINDOW-1:0] diagonal_right;

  assign vertical = {1'b0, run_pixels, 1'b0};
  assign diagonal_left = {2'b00, lowest};
  assign diagonal_right = {beyond, 1'b0};
  assign run_window = vertical | diagonal_left | diagonal_right;

  always_comb begin
    run_first = '0;
    run_last = '0;
    for (int i = HALF_PIXELS - 1; i >= 0; i--) begin
      if (lowest[i]) begin
        run_first = 4'(i);
      end
    end
    for (int i = 0; i < HALF_PIXELS; i++) begin
      if (beyond[i + 1]) begin
        run_last = 4'(i);
      end
    end
  end

endmodule
