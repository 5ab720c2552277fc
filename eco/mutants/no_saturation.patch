diff --git a/rtl/top/sdd_saturating_add.sv b/rtl/top/sdd_saturating_add.sv
--- a/rtl/top/sdd_saturating_add.sv
+++ b/rtl/top/sdd_saturating_add.sv
@@ -23,7 +23,7 @@
   assign high_sum = low_sum[STEP_BITS] ? high_plus_one : count[31:STEP_BITS];
   assign near = &count[31:STEP_BITS];
 
-  assign next[31:STEP_BITS] = high_sum | {(32 - STEP_BITS){near}};
-  assign next[STEP_BITS-1:0] = (near && low_sum[STEP_BITS]) ? '1 : low_sum[STEP_BITS-1:0];
+  assign next[31:STEP_BITS] = high_sum;
+  assign next[STEP_BITS-1:0] = low_sum[STEP_BITS-1:0];
 
 endmodule
