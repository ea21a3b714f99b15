--- a/rtl/clenc_labeler.sv
+++ b/rtl/clenc_labeler.sv
@@ -474,7 +474,7 @@
   logic no_diagonal;
   logic no_diagonal_q;
 
-  assign control_step = step_valid_q & (step_q.kind == STEP_CONFIG) & (step_q.payload[13:0] == clenc_pkg::ADDR_CTRL);
+  assign control_step = step_valid_q & (step_q.kind == STEP_CONFIG) & (step_q.payload[12:0] == clenc_pkg::ADDR_CTRL[12:0]);
   assign no_diagonal = control_step ? step_q.payload[14] : no_diagonal_q;
 
   always_ff @(posedge clk) begin
