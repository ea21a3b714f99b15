--- a/rtl/clenc_labeler.sv
+++ b/rtl/clenc_labeler.sv
@@ -474,8 +474,8 @@
   logic no_diagonal;
   logic no_diagonal_q;
 
-  assign control_step = step_valid_q & (step_q.kind == STEP_CONFIG) & (step_q.payload[13:0] == clenc_pkg::ADDR_CTRL);
-  assign no_diagonal = control_step ? step_q.payload[14] : no_diagonal_q;
+  assign control_step = (job_count_q != 3'd0) & head.configuration & (head.data[45:32] == clenc_pkg::ADDR_CTRL);
+  assign no_diagonal = control_step ? head.data[0] : no_diagonal_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
