// Splits the hit map of a half into its runs and their previous-row windows.
module clenc_half_runs
  import clenc_front_pkg::*;
(
  input  logic [HALF_PIXELS-1:0] hits,
  input  logic [WINDOW-1:0]      tag_present,  // the previous-row column holds a tag
  output runs_t                  runs
);

  // RUN NUMBERS
  logic [HALF_PIXELS-1:0]                starts;
  logic [HALF_PIXELS-1:0]                ends;
  logic [HALF_PIXELS-1:0][RUN_BITS-1:0]  pixel_run;

  assign starts = hits & ~{hits[HALF_PIXELS-2:0], 1'b0};
  assign ends = hits & ~{1'b0, hits[HALF_PIXELS-1:1]};

  always_comb begin
    for (int p = 0; p < HALF_PIXELS; p++) begin
      pixel_run[p] = RUN_BITS'($countones(starts & HALF_PIXELS'((32'd2 << p) - 1)) - 1);
    end
  end

  // WINDOWS
  // Window index j is previous-row column j - 1. The diagonal terms are the
  // columns a - 1 and b + 1 of the run from a to b.
  logic [RUNS-1:0][HALF_PIXELS-1:0] pixels;
  logic [RUNS-1:0][WINDOW-1:0]      vertical;
  logic [RUNS-1:0][WINDOW-1:0]      diagonal;
  logic [RUNS-1:0][WINDOW-1:0]      window;

  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      for (int p = 0; p < HALF_PIXELS; p++) begin
        pixels[i][p] = hits[p] & (pixel_run[p] == RUN_BITS'(i));
      end
      vertical[i] = {1'b0, pixels[i], 1'b0};
      diagonal[i] = {2'b00, starts & pixels[i]} | {ends & pixels[i], 2'b00};
      window[i] = vertical[i] | diagonal[i];
    end
  end

  // NEW RUNS
  // A run whose window holds no tag starts a cluster unless the current-row
  // neighbour joins it, which only run 0 can have. The table ranks them.
  logic [RUNS-1:0] untagged;

  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      untagged[i] = (pixels[i] != '0) & ((window[i] & tag_present) == '0);
    end
  end

  assign runs.window = window;
  assign runs.pixel_run = pixel_run;
  assign runs.untagged = untagged;
  assign runs.tag_present = tag_present;

endmodule
