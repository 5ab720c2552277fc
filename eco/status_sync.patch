diff --git a/rtl/sdd_sync.sv b/rtl/sdd_sync.sv
--- a/rtl/sdd_sync.sv
+++ b/rtl/sdd_sync.sv
@@ -1,6 +1,7 @@
 // Two-flop synchronizer for single-bit signals
 // Each bit is synchronized on its own; a bus must be held stable or Gray coded. Without RESET the
-// stages follow the input through the reset, for a change detector behind them.
+// stages follow the input through the reset, so that the logic behind them sees the input, not a
+// cleared constant, in the first cycles after the reset.
 module sdd_sync #(
   parameter int WIDTH = 1,
   parameter bit RESET = 1'b1,
diff --git a/rtl/top/sdd_regs.sv b/rtl/top/sdd_regs.sv
--- a/rtl/top/sdd_regs.sv
+++ b/rtl/top/sdd_regs.sv
@@ -56,7 +56,12 @@
     .sync_out (acknowledge_sync)
   );
 
-  sdd_sync u_status_sync (
+  // STATUS's synchronizer stays out of the register reset and follows the
+  // main domain's reset through it, so a read in the first cycles after a
+  // register reset reports the main domain's state, not a cleared constant.
+  sdd_sync #(
+    .RESET (1'b0)
+  ) u_status_sync (
     .clk      (reg_clk),
     .rst_n    (rst_n),
     .async_in (main_rst_n),
diff --git a/tb/sdd_tb.sv b/tb/sdd_tb.sv
--- a/tb/sdd_tb.sv
+++ b/tb/sdd_tb.sv
@@ -62,6 +62,8 @@
   // Single write at the end of a main reset: the clk edges after E0 that the register change follows
   localparam int RESET_END_WRITE_FIRST = -6;
   localparam int RESET_END_WRITE_LAST = 9;
+  // STATUS reads held through a register reset, each at another phase between the clocks
+  localparam int STATUS_RESET_READS = 6;
 
   // rst_n rising within a synchronizer flop's window: the bench moves it this far to either side of the edge
   localparam real RELEASE_SKEW_NS = 0.010;
@@ -956,6 +958,49 @@
     end
   endtask
 
+  // A STATUS read held through a register reset of minimum length: presented while reg_rst_n is low, once
+  // the reset has cleared the register block (edge L+2), it is captured at R0+2, the first edge that may
+  // start a transfer, and must return `expected`, as must the read right after it. STATUS then shows the main
+  // domain's reset as sampled at R0+1.
+  task automatic reg_reset_status_read(logic [31:0] expected, string what);
+    int count_before;
+    int waited;
+    reg_reset_assert();
+    repeat (REG_SYNC_EDGES + 1) @(negedge reg_clk);
+    #0.05;
+    rp_req = 1'b1;
+    rp_we = 1'b0;
+    rp_addr = ADDR_STATUS;
+    rp_wdata = random_word();
+    repeat (REG_RESET_CYCLES - REG_SYNC_EDGES - 1) @(negedge reg_clk);
+    reg_reset_release();
+    transfer_open = 1'b1;
+    transfer_write = 1'b0;
+    transfer_counter = 1'b0;
+    transfer_edge = request_from;
+    transfer_epoch = reg_epoch;
+    transfer_start_time = $realtime;
+    last_acked = 1'b0;
+    count_before = ack_count;
+    waited = 0;
+    while (ack_count == count_before && waited <= 40) begin
+      host_step();
+      waited++;
+    end
+    host_step();
+    rp_req = 1'b0;
+    if (ack_count == count_before) begin
+      transfer_open = 1'b0;
+      fail({what, ": no acknowledge for the STATUS read held through the register reset"});
+      return;
+    end
+    last_acked = 1'b1;
+    if (ack_data !== expected) begin
+      fail($sformatf("%s: STATUS read %h when captured at R0+2, expected %h", what, ack_data, expected));
+    end
+    expect_register(ADDR_STATUS, expected, {what, ", the next STATUS read"});
+  endtask
+
   // Runs
 
   task automatic test_workload();
@@ -1148,6 +1193,7 @@
     main_reset_assert();
     wait_cycles(40);
     expect_register(ADDR_STATUS, 32'h1, "STATUS during the main reset");
+    reg_reset_status_read(32'h1, "register reset inside a long main reset");
     fork
       begin
         reg_transfer(1'b0, ADDR_CORR_BITS, 32'h0, seen, 1'b0, 40);
@@ -1188,9 +1234,17 @@
     wait_cycles(200);
     reg_reset_then_access(ADDR_ID, "register reset with no write");
     wait_cycles(200);
+    for (int i = 0; i < STATUS_RESET_READS; i++) begin
+      reg_reset_status_read(32'h0, $sformatf("register reset %0d in traffic", i));
+      wait_cycles(20 + random_below(16));
+    end
     stop_traffic();
     drain(400, "register resets in traffic");
     expect_counters(0, 0, "register resets in traffic");
+    for (int i = 0; i < STATUS_RESET_READS; i++) begin
+      reg_reset_status_read(32'h0, $sformatf("register reset %0d without traffic", i));
+      wait_cycles(20 + random_below(16));
+    end
 
     // A register reset returns the engines to the defaults
     write_config(config_alt, 0);
@@ -1898,6 +1952,16 @@
       end
       "sweep_reg": test_sweep(1'b0, 1'b1, 1'b1);
       "reset_end_write": test_reset_end_write();
+      "reg_reset_status": begin
+        start_traffic(0, 0, 1);
+        wait_cycles(100);
+        for (int i = 0; i < STATUS_RESET_READS; i++) begin
+          reg_reset_status_read(32'h0, $sformatf("register reset %0d in traffic", i));
+          wait_cycles(20 + random_below(16));
+        end
+        stop_traffic();
+        drain(400, "register resets in traffic");
+      end
       "burst": test_burst();
       "overflow": test_overflow();
       "lane_burst": test_lane_burst();
