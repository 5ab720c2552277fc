diff --git a/rtl/top/sdd_saturating_add.sv b/rtl/top/sdd_saturating_add.sv
--- a/rtl/top/sdd_saturating_add.sv
+++ b/rtl/top/sdd_saturating_add.sv
@@ -19,7 +19,7 @@ module sdd_saturating_add #(
   assign near = &count[31:STEP_BITS];
   assign low_sum = {1'b0, count[STEP_BITS-1:0]} + {1'b0, step};
 
-  assign next[31:STEP_BITS] = sum[31:STEP_BITS] | {(32 - STEP_BITS){near}};
-  assign next[STEP_BITS-1:0] = (near && low_sum[STEP_BITS]) ? '1 : sum[STEP_BITS-1:0];
+  assign next[31:STEP_BITS] = sum[31:STEP_BITS];
+  assign next[STEP_BITS-1:0] = sum[STEP_BITS-1:0];
 
 endmodule
