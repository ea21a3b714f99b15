diff -ruN a/rtl/clenc_labeler.sv b/rtl/clenc_labeler.sv
--- a/rtl/clenc_labeler.sv
+++ b/rtl/clenc_labeler.sv
@@ -658,6 +658,25 @@
 
   assign releasing = load & next_valid & ~from_rest & (phase == PHASE_MAIN);
 
+  // DIAGONAL-JOIN DISABLE
+  // The bit takes effect with the configuration step that writes it: while
+  // that step waits in the step register, the step loaded next sees the new
+  // value through the bypass. The register clears with the labeler's reset.
+  logic control_step;
+  logic no_diagonal;
+  logic no_diagonal_q;
+
+  assign control_step = step_valid_q & (step_q.kind == STEP_CONFIG) & (step_q.payload[13:0] == clenc_pkg::ADDR_CTRL);
+  assign no_diagonal = control_step ? step_q.payload[14] : no_diagonal_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      no_diagonal_q <= 1'b0;
+    end else begin
+      no_diagonal_q <= no_diagonal;
+    end
+  end
+
   // The step registers are clocked only when a step is loaded, which keeps
   // the take enable off their data inputs.
   logic step_clock;
@@ -760,9 +779,18 @@
 
   assign next_tag_present = next_present | next_held;
 
+  // A run never has a hit in its own diagonal columns, so CTRL.NO_DIAGONAL
+  // takes the diagonal terms out by dropping the tags of columns without a
+  // hit, for the runs and the table alike.
+  logic [WINDOW-1:0] column_mask;
+  logic [WINDOW-1:0] counted_present;
+
+  assign column_mask = {WINDOW{~no_diagonal}} | {1'b0, next_step.hits, 1'b0};
+  assign counted_present = next_tag_present & column_mask;
+
   clenc_half_runs u_runs (
     .hits(next_step.hits),
-    .tag_present(next_tag_present),
+    .tag_present(counted_present),
     .runs(next_runs)
   );
 
