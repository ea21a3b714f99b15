--- a/rtl/clenc_labeler.sv
+++ b/rtl/clenc_labeler.sv
@@ -475,13 +475,13 @@
   logic no_diagonal_q;
 
   assign control_step = step_valid_q & (step_q.kind == STEP_CONFIG) & (step_q.payload[13:0] == clenc_pkg::ADDR_CTRL);
-  assign no_diagonal = control_step ? step_q.payload[14] : no_diagonal_q;
+  assign no_diagonal = no_diagonal_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       no_diagonal_q <= 1'b0;
     end else begin
-      no_diagonal_q <= no_diagonal;
+      no_diagonal_q <= control_step ? step_q.payload[14] : no_diagonal_q;
     end
   end
 
