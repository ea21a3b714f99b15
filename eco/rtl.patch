diff -ruN a/rtl/clenc_labeler.sv b/rtl/clenc_labeler.sv
--- a/rtl/clenc_labeler.sv
+++ b/rtl/clenc_labeler.sv
@@ -515,6 +515,20 @@
   assign step_valid = step_valid_q;
   assign step = step_q;
 
+  // DIAGONAL-JOIN DISABLE
+  // The bit is written as its packet enters the join stage, not as it leaves,
+  // because the first run of the next step is registered on the edge at which
+  // the packet leaves and must already see the new value.
+  logic no_diagonal_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      no_diagonal_q <= 1'b0;
+    end else if (releasing & head.configuration & (head.data[45:32] == clenc_pkg::ADDR_CTRL)) begin
+      no_diagonal_q <= head.data[0];
+    end
+  end
+
   // RUNS
   // The next run is found one cycle ahead, from the hits that remain after
   // the run that is being joined, and is registered.
@@ -529,6 +543,7 @@
 
   clenc_runs u_runs (
     .hits(remaining_next),
+    .no_diagonal(no_diagonal_q),
     .run_valid(next_run_valid),
     .run_pixels(next_run_pixels),
     .run_window(next_run_window),
diff -ruN a/rtl/clenc_runs.sv b/rtl/clenc_runs.sv
--- a/rtl/clenc_runs.sv
+++ b/rtl/clenc_runs.sv
@@ -3,6 +3,7 @@
   import clenc_front_pkg::*;
 (
   input  logic [HALF_PIXELS-1:0] hits,
+  input  logic                   no_diagonal,
   output logic                   run_valid,
   output logic [HALF_PIXELS-1:0] run_pixels,
   output logic [WINDOW-1:0]      run_window,
@@ -23,7 +24,8 @@
 
   // WINDOW
   // Window index i is previous-row column i - 1. The diagonal terms are the
-  // columns a - 1 and b + 1 of the run from a to b.
+  // columns a - 1 and b + 1 of the run from a to b, and CTRL.NO_DIAGONAL
+  // removes them.
   logic [WINDOW-1:0] vertical;
   logic [WINDOW-1:0] diagonal_left;
   logic [WINDOW-1:0] diagonal_right;
@@ -31,7 +33,7 @@
   assign vertical = {1'b0, run_pixels, 1'b0};
   assign diagonal_left = {2'b00, lowest};
   assign diagonal_right = {beyond, 1'b0};
-  assign run_window = vertical | diagonal_left | diagonal_right;
+  assign run_window = vertical | ((diagonal_left | diagonal_right) & {WINDOW{~no_diagonal}});
 
   always_comb begin
     run_first = '0;
