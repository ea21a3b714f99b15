--- a/rtl/clenc_labeler.sv
+++ b/rtl/clenc_labeler.sv
@@ -479,7 +479,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      no_diagonal_q <= 1'b0;
+      no_diagonal_q <= 1'b1;
     end else begin
       no_diagonal_q <= no_diagonal;
     end
