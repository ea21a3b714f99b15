--- a/rtl/clenc_labeler.sv
+++ b/rtl/clenc_labeler.sv
@@ -566,12 +566,19 @@
   assign column_mask = {WINDOW{~no_diagonal}} | {1'b0, next_step.hits, 1'b0};
   assign counted_present = next_tag_present & column_mask;
 
+  runs_t counted_runs;
+
   clenc_half_runs u_runs (
     .hits(next_step.hits),
     .tag_present(counted_present),
-    .runs(next_runs)
+    .runs(counted_runs)
   );
 
+  always_comb begin
+    next_runs = counted_runs;
+    next_runs.tag_present = next_tag_present;
+  end
+
   assign word_done = half_tags;
 
   // CURRENT-ROW NEIGHBOUR
