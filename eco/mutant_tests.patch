diff --git a/tb/sdd_tb.sv b/tb/sdd_tb.sv
--- a/tb/sdd_tb.sv
+++ b/tb/sdd_tb.sv
@@ -1191,7 +1191,7 @@ module sdd_tb;
 
     // A register reset returns the engines to the defaults
     write_config(config_alt, 0);
-    decode_check(128, 1'b1, "alternative configuration, four writes");
+    decode_every_engine("alternative configuration in every engine, four writes");
     reg_reset(REG_RESET_CYCLES);
     settle();
     expect_config_registers("register reset after four writes");
@@ -1605,27 +1605,51 @@ module sdd_tb;
     expect_counters(int'(staged_after), int'(staged_after), "lane after a burst");
   endtask
 
-  // One pass over a segment of the configs stream, from beat pair `pass` round to the pair before it. Its first
-  // beat is sampled a multiple of three edges after the first edge that could take a beat, so every pass meets
-  // the admission slots in the same phase.
-  task automatic start_segment_pass(int segment, int pass);
+  // One pass over `count` beats of a stream from beat `first`, starting at beat pair `pass` and wrapping round to
+  // the pair before it. Its first beat is sampled a multiple of three edges after the first edge that could take
+  // a beat, so every pass meets the admission slots in the same phase.
+  task automatic start_pass(int stream, int first, int count, int pass);
     @(negedge clk);
     while ((cycle + 1 - accept_from) % 3 != 0) begin
       @(negedge clk);
     end
     if (accepted_beats % 2 != 0) begin
-      fail("bench started a segment pass off a beat pair");
+      fail("bench started a pass off a beat pair");
     end
-    drive_stream = 2;
-    drive_wrap_from = segment * SEGMENT_BEATS;
-    drive_wrap_to = drive_wrap_from + SEGMENT_BEATS;
-    drive_pointer = drive_wrap_from + 2 * pass;
+    drive_stream = stream;
+    drive_wrap_from = first;
+    drive_wrap_to = first + count;
+    drive_pointer = first + 2 * pass;
     drive_stop_even = 1'b0;
-    drive_beat_limit = accepted_beats + SEGMENT_BEATS;
+    drive_beat_limit = accepted_beats + count;
     drive_origin = cycle + 1;
     drive_mode = 1;
   endtask
 
+  // The whole stream of the present configuration in every engine, in the eight passes that a configuration
+  // segment gets below. A fault in one engine's datapath may change only a few codewords of a stream, and a
+  // single pass gives each codeword one engine.
+  task automatic decode_every_engine(string what);
+    int stream;
+    stream = config_stream();
+    if (stream < 0) begin
+      fail({what, ": bench left the configuration registers in no known state"});
+      stream = 0;
+    end
+    for (int pass = 0; pass < SEGMENT_PASSES; pass++) begin
+      start_pass(stream, 0, STREAM_BEATS, pass);
+      while (accepted_beats < drive_beat_limit) begin
+        @(negedge clk);
+      end
+      stop_traffic();
+      wait_cycles(PASS_GAP_CYCLES);
+    end
+    drain(300, what);
+    expect_register(ADDR_CW_COUNT, 32'(delivered), {what, ": CW_COUNT"});
+    expect_register(ADDR_CORR_BITS, 32'(corrected_sum), {what, ": CORR_BITS"});
+    expect_register(ADDR_PARITY_FAIL, 32'(failed_sum), {what, ": PARITY_FAIL"});
+  endtask
+
   // Each segment of the configs stream decodes under its own register values. A beat pair carries three
   // codewords and the slots serve the four engines in turn, so starting each pass one pair later moves every
   // codeword on to the next engine. Eight passes give each codeword every engine at whatever phase the slots
@@ -1635,7 +1659,7 @@ module sdd_tb;
       write_config(segment_config[segment], 0);
       settle();
       for (int pass = 0; pass < SEGMENT_PASSES; pass++) begin
-        start_segment_pass(segment, pass);
+        start_pass(2, segment * SEGMENT_BEATS, SEGMENT_BEATS, pass);
         while (accepted_beats < drive_beat_limit) begin
           @(negedge clk);
         end
