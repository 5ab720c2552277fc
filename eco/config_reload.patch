diff --git a/rtl/sdd_sync.sv b/rtl/sdd_sync.sv
--- a/rtl/sdd_sync.sv
+++ b/rtl/sdd_sync.sv
@@ -1,7 +1,9 @@
 // Two-flop synchronizer for single-bit signals
-// Each bit is synchronized on its own; a bus must be held stable or Gray coded.
+// Each bit is synchronized on its own; a bus must be held stable or Gray coded. Without RESET the
+// stages follow the input through the reset, for a change detector behind them.
 module sdd_sync #(
   parameter int WIDTH = 1,
+  parameter bit RESET = 1'b1,
   parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
   input  logic             clk,
@@ -14,7 +16,7 @@
   logic [WIDTH-1:0] stage2_q;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (RESET && !rst_n) begin
       stage1_q <= RESET_VALUE;
       stage2_q <= RESET_VALUE;
     end else begin
diff --git a/rtl/top/sdd_config_sync.sv b/rtl/top/sdd_config_sync.sv
--- a/rtl/top/sdd_config_sync.sv
+++ b/rtl/top/sdd_config_sync.sv
@@ -1,8 +1,11 @@
 // clk-side copy of the configuration.
 // The register block flips an update toggle after every change. A change of
 // the synchronized toggle reloads the whole copy, and during the main reset
-// the copy reloads at every edge, so it always leaves reset equal to the
-// register file.
+// the copy reloads at every edge. The toggle's synchronizer and the last
+// toggle seen stay out of the main reset and follow the toggle through it, so
+// a change that lands in the reset's last cycles still reloads the copy after
+// the reset. Cleared to a constant instead, they would miss a toggle that
+// flips to that constant then.
 module sdd_config_sync
   import sdd_pkg::*;
 (
@@ -19,7 +22,9 @@
   logic reload;
   logic cfg_clk;
 
-  sdd_sync u_toggle_sync (
+  sdd_sync #(
+    .RESET (1'b0)
+  ) u_toggle_sync (
     .clk      (clk),
     .rst_n    (rst_n),
     .async_in (update_toggle),
@@ -27,11 +32,7 @@
   );
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      toggle_seen_q <= 1'b0;
-    end else begin
-      toggle_seen_q <= toggle_sync;
-    end
+    toggle_seen_q <= toggle_sync;
   end
 
   assign reload = !rst_n || (toggle_sync != toggle_seen_q);
diff --git a/tb/sdd_tb.sv b/tb/sdd_tb.sv
--- a/tb/sdd_tb.sv
+++ b/tb/sdd_tb.sv
@@ -59,6 +59,9 @@
   localparam int MAIN_SWEEP_READ_STEPS = 64;
   localparam int BOTH_SWEEP_WRITE_STEPS = 16;
   localparam int BOTH_SWEEP_READ_STEPS = 40;
+  // Single write at the end of a main reset: the clk edges after E0 that the register change follows
+  localparam int RESET_END_WRITE_FIRST = -6;
+  localparam int RESET_END_WRITE_LAST = 9;
 
   // rst_n rising within a synchronizer flop's window: the bench moves it this far to either side of the edge
   localparam real RELEASE_SKEW_NS = 0.010;
@@ -1467,6 +1470,67 @@
 
   // Bursts within the allowance: K back-to-back beats after the lane's pattern, then 5K/6 idle cycles.
   // Gap, recovery, staged count and staged latency are the allowance table's for each K.
+  // A single configuration write whose register change lands near the end of a main reset. The register
+  // reset leaves the update toggle at 1, so the timed write is made the odd one since it and its flip takes
+  // the toggle to 0. Step k puts the change between clk edges E0+k and E0+k+1 (E0 being the first edge that
+  // samples rst_n high), from before the reset's last edge to after the copy's first reload; k = 2 is the
+  // reset's last cycle.
+  task automatic test_reset_end_write();
+    int last;
+    int writes;
+    int wait_edges;
+    int edge_after;
+    real start_time;
+    real release_time;
+    real change_time;
+
+    last = 3;
+    while (last > 0 && config_alt[last] == CONFIG_DEFAULT[last]) begin
+      last--;
+    end
+    for (int k = RESET_END_WRITE_FIRST; k <= RESET_END_WRITE_LAST; k++) begin
+      reg_reset(REG_RESET_CYCLES);
+      settle();
+      writes = 0;
+      for (int i = 0; i < 4; i++) begin
+        if (i != last && config_alt[i] != CONFIG_DEFAULT[i]) begin
+          reg_write(ADDR_TRANS + 16'(4 * i), config_alt[i]);
+          writes++;
+        end
+      end
+      if (writes % 2 != 0) begin
+        reg_write(ADDR_EXTR, config_now[3]);
+      end
+
+      // The write is captured at the reg_clk edge after its request, and the register changes one edge later
+      @(negedge reg_clk);
+      start_time = $realtime;
+      fork
+        begin
+          repeat (SWEEP_LEAD) @(negedge reg_clk);
+          reg_write(ADDR_TRANS + 16'(4 * last), config_alt[last]);
+        end
+        begin
+          @(negedge clk);
+          change_time = start_time + (real'(SWEEP_LEAD) + 2.5) * reg_period_ns;
+          wait_edges = int'($floor((change_time - $realtime) / period_ns - real'(MAIN_RESET_CYCLES) - 1.5 - real'(k)));
+          wait_cycles(wait_edges);
+          main_reset(MAIN_RESET_CYCLES);
+          release_time = $realtime;
+        end
+      join
+      change_time = transfer_start_time - 0.05 + 1.5 * reg_period_ns;
+      edge_after = int'($floor((change_time - release_time) / period_ns - 0.5));
+      if (edge_after != k) begin
+        fail($sformatf("reset end sweep: the register change came after edge E0 + %0d, not E0 + %0d", edge_after, k));
+      end
+      settle();
+      decode_check(128, 1'b1, $sformatf("single write changing the register after edge E0 + %0d of a main reset", k));
+    end
+    $display("NOTE reset end sweep: register change from %0d to %0d clk edges after E0", RESET_END_WRITE_FIRST,
+             RESET_END_WRITE_LAST);
+  endtask
+
   task automatic test_burst();
     int beats [3] = '{18, 72, 288};
     int recovery [3] = '{104, 138, 318};
@@ -1828,8 +1892,12 @@
       "main_reset": test_main_reset();
       "reg_reset": test_reg_reset();
       "both_resets": test_both_resets();
-      "sweep_main": test_sweep(1'b1, 1'b0, 1'b0);
+      "sweep_main": begin
+        test_sweep(1'b1, 1'b0, 1'b0);
+        test_reset_end_write();
+      end
       "sweep_reg": test_sweep(1'b0, 1'b1, 1'b1);
+      "reset_end_write": test_reset_end_write();
       "burst": test_burst();
       "overflow": test_overflow();
       "lane_burst": test_lane_burst();
