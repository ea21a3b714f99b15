diff -ruN a/rtl/clenc_labeler.sv b/rtl/clenc_labeler.sv
--- a/rtl/clenc_labeler.sv
+++ b/rtl/clenc_labeler.sv
@@ -466,6 +466,20 @@
 
   assign releasing = load & next_valid & ~from_rest & (phase == PHASE_MAIN);
 
+  // DIAGONAL-JOIN DISABLE
+  // The bit is written on the edge that loads the configuration step, so
+  // that every later step is loaded with the new value and every earlier one
+  // was loaded with the old.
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
   // The step registers are clocked only when a step is loaded, which keeps
   // the take enable off their data inputs.
   logic step_clock;
@@ -538,9 +552,18 @@
     end
   end
 
+  // A run never has a hit in its own diagonal columns, so CTRL.NO_DIAGONAL
+  // takes the diagonal terms out by dropping the tags of columns without a
+  // hit, for the runs and the table alike.
+  logic [WINDOW-1:0] column_mask;
+  logic [WINDOW-1:0] counted_present;
+
+  assign column_mask = {WINDOW{~no_diagonal_q}} | {1'b0, next_step.hits, 1'b0};
+  assign counted_present = next_tag_present & column_mask;
+
   clenc_half_runs u_runs (
     .hits(next_step.hits),
-    .tag_present(next_tag_present),
+    .tag_present(counted_present),
     .runs(next_runs)
   );
 
