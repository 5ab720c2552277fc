diff --git a/rtl/top/sdd_counters.sv b/rtl/top/sdd_counters.sv
--- a/rtl/top/sdd_counters.sv
+++ b/rtl/top/sdd_counters.sv
@@ -1,4 +1,5 @@
-// Event counters and their snapshot for the register block.
+// Event counters and their snapshot for the register block. Each counter holds at
+// 0xFFFF_FFFF once a step would pass it.
 // A request level from reg_clk is synchronized here. Out of reset, its rise
 // copies all counters into the snapshot at one edge and raises the
 // acknowledge level, which falls again after the request falls. The
@@ -34,6 +35,43 @@ module sdd_counters
   assign corrected = 4'(release_stats[0][2:0]) + 4'(release_stats[1][2:0]);
   assign failed = 2'(release_stats[0][3]) + 2'(release_stats[1][3]);
 
+  // Saturating sums
+  logic [31:0] cw_count_next;
+  logic [31:0] corr_bits_next;
+  logic [31:0] parity_fail_next;
+  logic [31:0] drop_count_next;
+  logic [31:0] staged_count_next;
+
+  sdd_saturating_add #(.STEP_BITS(2)) u_cw_count_add (
+    .count (cw_count_q),
+    .step  (2'd2),
+    .next  (cw_count_next)
+  );
+
+  sdd_saturating_add #(.STEP_BITS(4)) u_corr_bits_add (
+    .count (corr_bits_q),
+    .step  (corrected),
+    .next  (corr_bits_next)
+  );
+
+  sdd_saturating_add #(.STEP_BITS(2)) u_parity_fail_add (
+    .count (parity_fail_q),
+    .step  (failed),
+    .next  (parity_fail_next)
+  );
+
+  sdd_saturating_add #(.STEP_BITS(2)) u_drop_count_add (
+    .count (drop_count_q),
+    .step  (drop_count),
+    .next  (drop_count_next)
+  );
+
+  sdd_saturating_add #(.STEP_BITS(1)) u_staged_count_add (
+    .count (staged_count_q),
+    .step  (stage_write),
+    .next  (staged_count_next)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cw_count_q <= '0;
@@ -43,12 +81,12 @@ module sdd_counters
       staged_count_q <= '0;
     end else begin
       if (release_valid) begin
-        cw_count_q <= cw_count_q + 32'd2;
-        corr_bits_q <= corr_bits_q + 32'(corrected);
-        parity_fail_q <= parity_fail_q + 32'(failed);
+        cw_count_q <= cw_count_next;
+        corr_bits_q <= corr_bits_next;
+        parity_fail_q <= parity_fail_next;
       end
-      drop_count_q <= drop_count_q + 32'(drop_count);
-      staged_count_q <= staged_count_q + 32'(stage_write);
+      drop_count_q <= drop_count_next;
+      staged_count_q <= staged_count_next;
     end
   end
 
diff --git a/rtl/top/sdd_regs.sv b/rtl/top/sdd_regs.sv
--- a/rtl/top/sdd_regs.sv
+++ b/rtl/top/sdd_regs.sv
@@ -91,7 +91,7 @@ module sdd_regs
   always_comb begin
     read_value = '0;
     case (word_q)
-      ADDR_ID: read_value = {16'h5DD0, 8'(NUM_TEST_PATTERNS), 8'h01};
+      ADDR_ID: read_value = {16'h5DD0, 8'(NUM_TEST_PATTERNS), 8'h02};
       ADDR_STATUS: read_value = {31'd0, !main_running};
       ADDR_TRANS: read_value = {13'd0, cfg.c_init, 1'b0, cfg.t_bb, 1'b0, cfg.t_bn, 1'b0, cfg.t_nb, 1'b0, cfg.t_nn};
       ADDR_EMIT: read_value = {17'd0, cfg.c_b1, 1'b0, cfg.c_b0, 1'b0, cfg.c_n1, 1'b0, cfg.c_n0};
diff --git b/rtl/top/sdd_saturating_add.sv b/rtl/top/sdd_saturating_add.sv
new file mode 100644
--- /dev/null
+++ b/rtl/top/sdd_saturating_add.sv
@@ -0,0 +1,29 @@
+// A 32-bit count plus a step of STEP_BITS bits that holds at 0xFFFF_FFFF instead of wrapping.
+// The step, which arrives late, is added to the low STEP_BITS bits alone, and their carry selects
+// the high bits: the count's own, or the count's plus one, which come from the count alone. While
+// every high bit is set, the sum either stays in those bits or passes the limit, so they stay set
+// and the low bits saturate on their own carry. Elsewhere no step can pass the limit. The step
+// therefore meets the low bits' adder, the select and one gate more, whatever the synthesis makes
+// of the high bits' increment, and the wide terms are driven from the count alone.
+module sdd_saturating_add #(
+  parameter int STEP_BITS = 2
+) (
+  input  logic [31:0]          count,
+  input  logic [STEP_BITS-1:0] step,
+  output logic [31:0]          next
+);
+
+  logic                    near;
+  logic [STEP_BITS:0]      low_sum;
+  logic [31:STEP_BITS]     high_plus_one;
+  logic [31:STEP_BITS]     high_sum;
+
+  assign low_sum = {1'b0, count[STEP_BITS-1:0]} + {1'b0, step};
+  assign high_plus_one = count[31:STEP_BITS] + 1'b1;
+  assign high_sum = low_sum[STEP_BITS] ? high_plus_one : count[31:STEP_BITS];
+  assign near = &count[31:STEP_BITS];
+
+  assign next[31:STEP_BITS] = high_sum | {(32 - STEP_BITS){near}};
+  assign next[STEP_BITS-1:0] = (near && low_sum[STEP_BITS]) ? '1 : low_sum[STEP_BITS-1:0];
+
+endmodule
diff --git b/tb/sdd_limit_tb.sv b/tb/sdd_limit_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/sdd_limit_tb.sv
@@ -0,0 +1,669 @@
+// Counter limit testbench of sdd_top, on the RTL or on a netlist (NETLIST defined)
+`timescale 1ns / 1ps
+
+module sdd_limit_tb;
+
+  import sdd_pkg::*;
+
+  // Register map
+  localparam logic [15:0] ADDR_ID = 16'h0000;
+  localparam logic [15:0] ADDR_COUNTERS = 16'h0100;
+
+  localparam int COUNTERS = 5;
+  localparam int CW_COUNT = 0;
+  localparam int CORR_BITS = 1;
+  localparam int PARITY_FAIL = 2;
+  localparam int DROP_COUNT = 3;
+  localparam int STAGED_COUNT = 4;
+  localparam logic [31:0] LIMIT = 32'hFFFF_FFFF;
+
+  // Clocks and resets
+  localparam real CLK_PERIOD_NS = 0.740;
+  localparam real REG_PERIOD_NS = 4.0;
+  localparam real REG_OFFSET_NS = 1.37;
+  localparam int MAIN_RESET_CYCLES = 16;
+  localparam int REG_RESET_CYCLES = 4;
+  localparam int SETTLE_CYCLES = 12;
+  localparam int TRANSFER_LIMIT = 40;
+
+  // Stimulus: the release counters step on three segments of the stream, the staging and drop
+  // counters on a burst of back-to-back beats inside the lane's pattern, which starts a flush
+  localparam int STREAM_BEATS = 512;
+  localparam int STREAM_CODEWORDS = STREAM_BEATS * 3 / 2;
+  localparam int SEGMENT_REACH = 0;
+  localparam int SEGMENT_HOLD = 32;
+  localparam int SEGMENT_PASS = 56;
+  localparam int SEGMENT_END = 88;
+  localparam int LANE_LEAD_CYCLES = 64;
+  localparam int BURST_CYCLES = 30;
+  localparam int LANE_TAIL_CYCLES = 1000;
+  localparam int DRAIN_LIMIT = 600;
+  localparam int BOOK = 4096;
+
+  localparam int WATCHDOG_NS = 40_000;
+
+  // Ports
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic smp_valid = 1'b0;
+  logic [BEAT_BITS-1:0] smp_data = '0;
+  logic pay_valid;
+  logic [2*PAYLOAD_BITS-1:0] pay_data;
+  logic reg_clk = 1'b0;
+  logic reg_rst_n = 1'b0;
+  logic rp_req = 1'b0;
+  logic rp_we = 1'b0;
+  logic [15:0] rp_addr = '0;
+  logic [31:0] rp_wdata = '0;
+  logic rp_ack;
+  logic [31:0] rp_rdata;
+  logic scan_en = 1'b0;
+  logic test_mode = 1'b0;
+  logic [SCAN_CHAINS-1:0] scan_in = '0;
+  logic [SCAN_CHAINS-1:0] scan_out;
+
+  sdd_top dut (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .smp_valid (smp_valid),
+    .smp_data  (smp_data),
+    .pay_valid (pay_valid),
+    .pay_data  (pay_data),
+    .reg_clk   (reg_clk),
+    .reg_rst_n (reg_rst_n),
+    .rp_req    (rp_req),
+    .rp_we     (rp_we),
+    .rp_addr   (rp_addr),
+    .rp_wdata  (rp_wdata),
+    .rp_ack    (rp_ack),
+    .rp_rdata  (rp_rdata),
+    .scan_en   (scan_en),
+    .test_mode (test_mode),
+    .scan_in   (scan_in),
+    .scan_out  (scan_out)
+  );
+
+  // Run options: +wrap expects the counters of release 1.0, +revision=N another ID revision
+  bit wrap = 1'b0;
+  int revision = 2;
+
+  // Vectors
+  logic [BEAT_BITS-1:0] beats [STREAM_BEATS];
+  logic [PAYLOAD_BITS-1:0] payloads [STREAM_CODEWORDS];
+  logic [STATS_BITS-1:0] stats [STREAM_CODEWORDS];
+
+  string counter_name [COUNTERS] = '{"CW_COUNT", "CORR_BITS", "PARITY_FAIL", "DROP_COUNT", "STAGED_COUNT"};
+
+  int errors = 0;
+  int cycle = 0;
+
+  // Counter model: the value loaded or cleared, what was counted since, and which kinds of step were seen
+  longint unsigned base [COUNTERS];
+  longint unsigned added [COUNTERS];
+  bit reached [COUNTERS];
+  bit passed [COUNTERS];
+  bit held [COUNTERS];
+
+  // Counter loads, forced onto the registers for one clk edge
+  bit [COUNTERS-1:0] load_mask = '0;
+  logic [31:0] load_value [COUNTERS];
+
+  // Beat driver
+  localparam int IDLE = 0;
+  localparam int LANE = 1;
+  localparam int BURST = 2;
+  int drive_mode = IDLE;
+  int drive_origin = 0;
+  int drive_pointer = 0;
+  int drive_limit = -1;
+  int accepted_beats = 0;
+  int accept_from = 1 << 30;
+  bit main_up = 1'b0;
+
+  // Scoreboard: stream index and beat number of every framed codeword
+  int book_index [BOOK];
+  int book_beat [BOOK];
+  int framed = 0;
+  int next_expected = 0;
+  int dropped = 0;
+  bit drops_allowed = 1'b0;
+
+  // Drop steps as the counter sees them: the codewords of one beat that are dropped
+  int drop_steps [$];
+  int pending_beat = -1;
+  int pending_drops = 0;
+
+  task automatic fail(string message);
+    errors++;
+    $error("%0.3f ns, clk edge %0d: %s", $realtime, cycle + 1, message);
+  endtask
+
+  // Clocks
+  initial begin
+    #(CLK_PERIOD_NS / 2.0);
+    forever begin
+      clk = ~clk;
+      #(CLK_PERIOD_NS / 2.0);
+    end
+  end
+
+  initial begin
+    #(REG_OFFSET_NS);
+    forever begin
+      reg_clk = ~reg_clk;
+      #(REG_PERIOD_NS / 2.0);
+    end
+  end
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+  end
+
+  // Counter model
+
+  function automatic logic [31:0] expected_value(int counter);
+    longint unsigned total;
+    total = base[counter] + added[counter];
+    if (wrap) begin
+      return total[31:0];
+    end
+    return total > longint'(LIMIT) ? LIMIT : total[31:0];
+  endfunction
+
+  task automatic count_step(int counter, int step);
+    longint unsigned previous;
+    if (step == 0) begin
+      return;
+    end
+    previous = base[counter] + added[counter];
+    added[counter] += longint'(step);
+    if (previous >= longint'(LIMIT)) begin
+      held[counter] = 1'b1;
+    end else if (previous + longint'(step) == longint'(LIMIT)) begin
+      reached[counter] = 1'b1;
+    end else if (previous + longint'(step) > longint'(LIMIT)) begin
+      passed[counter] = 1'b1;
+    end
+  endtask
+
+  task automatic clear_model();
+    for (int k = 0; k < COUNTERS; k++) begin
+      base[k] = 0;
+      added[k] = 0;
+    end
+  endtask
+
+  // Loads go in while the block is idle, so that no step is lost at the forced edge.
+  task automatic load_counters(bit [COUNTERS-1:0] mask, logic [31:0] values [COUNTERS]);
+    @(negedge clk);
+    load_mask = mask;
+    load_value = values;
+`ifdef NETLIST
+`include "counter_force.svh"
+`else
+    if (mask[CW_COUNT]) force dut.u_counters.cw_count_q = load_value[CW_COUNT];
+    if (mask[CORR_BITS]) force dut.u_counters.corr_bits_q = load_value[CORR_BITS];
+    if (mask[PARITY_FAIL]) force dut.u_counters.parity_fail_q = load_value[PARITY_FAIL];
+    if (mask[DROP_COUNT]) force dut.u_counters.drop_count_q = load_value[DROP_COUNT];
+    if (mask[STAGED_COUNT]) force dut.u_counters.staged_count_q = load_value[STAGED_COUNT];
+`endif
+    @(negedge clk);
+`ifdef NETLIST
+`include "counter_release.svh"
+`else
+    release dut.u_counters.cw_count_q;
+    release dut.u_counters.corr_bits_q;
+    release dut.u_counters.parity_fail_q;
+    release dut.u_counters.drop_count_q;
+    release dut.u_counters.staged_count_q;
+`endif
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (mask[k]) begin
+        base[k] = values[k];
+        added[k] = 0;
+        $display("NOTE %s loaded with %h", counter_name[k], values[k]);
+      end
+    end
+  endtask
+
+  // Resets
+
+  task automatic main_reset();
+    @(negedge clk);
+    rst_n = 1'b0;
+    main_up = 1'b0;
+    repeat (MAIN_RESET_CYCLES) @(negedge clk);
+    rst_n = 1'b1;
+    accept_from = cycle + 1 + 3;
+    main_up = 1'b1;
+    framed = 0;
+    next_expected = 0;
+    drive_pointer = 0;
+    accepted_beats = 0;
+    clear_model();
+    repeat (SETTLE_CYCLES) @(negedge clk);
+  endtask
+
+  // Register port
+
+  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
+    int waited;
+    @(negedge reg_clk);
+    rp_req = 1'b1;
+    rp_we = write;
+    rp_addr = address;
+    rp_wdata = data;
+    waited = 0;
+    read_data = 'x;
+    do begin
+      @(negedge reg_clk);
+      waited++;
+    end while (rp_ack !== 1'b1 && waited < TRANSFER_LIMIT);
+    if (rp_ack !== 1'b1) begin
+      fail($sformatf("no acknowledge for the transfer at %h after %0d reg_clk cycles", address, TRANSFER_LIMIT));
+    end else begin
+      read_data = rp_rdata;
+    end
+    rp_req = 1'b0;
+    rp_we = 1'b0;
+  endtask
+
+  task automatic read_counter(int counter, output logic [31:0] value);
+    reg_access(1'b0, ADDR_COUNTERS + 16'(4 * counter), 32'h0, value);
+  endtask
+
+  // Reads all five counters and compares them with the model
+  task automatic check_counters(string step);
+    logic [31:0] seen [COUNTERS];
+    for (int k = 0; k < COUNTERS; k++) begin
+      read_counter(k, seen[k]);
+      if (seen[k] !== expected_value(k)) begin
+        fail($sformatf("%s: %s read %h, expected %h", step, counter_name[k], seen[k], expected_value(k)));
+      end
+    end
+    $display("NOTE %s: read %h %h %h %h %h", step, seen[0], seen[1], seen[2], seen[3], seen[4]);
+  endtask
+
+  task automatic check_id();
+    logic [31:0] seen;
+    logic [31:0] expected;
+    expected = {16'h5DD0, 8'(NUM_TEST_PATTERNS), 8'(revision)};
+    reg_access(1'b0, ADDR_ID, 32'h0, seen);
+    if (seen !== expected) begin
+      fail($sformatf("ID read %h, expected %h", seen, expected));
+    end
+  endtask
+
+  // Scoreboard
+
+  task automatic book_codeword(int index);
+    book_index[framed % BOOK] = index;
+    book_beat[framed % BOOK] = accepted_beats;
+    framed++;
+  endtask
+
+  task automatic commit_drops();
+    if (pending_drops > 0) begin
+      count_step(DROP_COUNT, pending_drops);
+      drop_steps.push_back(pending_drops);
+    end
+    pending_beat = -1;
+    pending_drops = 0;
+  endtask
+
+  // Matches one payload; where drops are allowed, the codewords skipped to find it were dropped
+  task automatic take_payload(logic [PAYLOAD_BITS-1:0] value, output int index);
+    int position;
+    position = next_expected;
+    if (drops_allowed) begin
+      while (position < framed && position - next_expected < STREAM_CODEWORDS - 1
+             && payloads[book_index[position % BOOK]] != value) begin
+        position++;
+      end
+    end
+    if (position >= framed || payloads[book_index[position % BOOK]] != value) begin
+      fail($sformatf("payload %h matches no codeword from %0d on", value, next_expected));
+      index = -1;
+      next_expected++;
+      return;
+    end
+    for (int skipped = next_expected; skipped < position; skipped++) begin
+      if (book_beat[skipped % BOOK] != pending_beat) begin
+        commit_drops();
+        pending_beat = book_beat[skipped % BOOK];
+      end
+      pending_drops++;
+      dropped++;
+    end
+    index = book_index[position % BOOK];
+    next_expected = position + 1;
+  endtask
+
+  // Payload monitor: a pair counts at its release, before pay_valid carries it
+  always @(negedge clk) begin
+    int even;
+    int odd;
+    if (pay_valid === 1'b1 && main_up) begin
+      take_payload(pay_data[PAYLOAD_BITS-1:0], even);
+      take_payload(pay_data[2*PAYLOAD_BITS-1:PAYLOAD_BITS], odd);
+      if (even >= 0 && odd >= 0) begin
+        count_step(CW_COUNT, 2);
+        count_step(CORR_BITS, int'(stats[even][2:0]) + int'(stats[odd][2:0]));
+        count_step(PARITY_FAIL, int'(stats[even][3]) + int'(stats[odd][3]));
+      end
+    end
+  end
+
+  // Beat driver: the lane's pattern is 7 valid beats in 8 cycles
+  always @(negedge clk) begin
+    bit want;
+    bit accept;
+    case (drive_mode)
+      LANE: want = (cycle + 1 - drive_origin) % 8 != 7;
+      BURST: want = 1'b1;
+      default: want = 1'b0;
+    endcase
+    if (drive_limit >= 0 && accepted_beats >= drive_limit) begin
+      want = 1'b0;
+    end
+    accept = want && main_up && cycle + 1 >= accept_from;
+    smp_valid = accept;
+    if (accept) begin
+      smp_data = beats[drive_pointer];
+      if (drive_pointer % 2 == 0) begin
+        book_codeword(3 * (drive_pointer / 2));
+      end else begin
+        book_codeword(3 * (drive_pointer / 2) + 1);
+        book_codeword(3 * (drive_pointer / 2) + 2);
+      end
+      drive_pointer = (drive_pointer + 1) % STREAM_BEATS;
+      accepted_beats++;
+    end else begin
+      smp_data = '0;
+    end
+  end
+
+  task automatic wait_cycles(int count);
+    repeat (count) @(negedge clk);
+  endtask
+
+  task automatic drain(string step);
+    int waited;
+    waited = 0;
+    while (next_expected < framed && waited < DRAIN_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (next_expected < framed) begin
+      fail($sformatf("%s: %0d of %0d codewords accounted for after %0d idle cycles", step, next_expected, framed, DRAIN_LIMIT));
+    end
+    commit_drops();
+    wait_cycles(8);
+  endtask
+
+  // Every run starts at the same admission phase after the main reset
+  task automatic align_phase();
+    @(negedge clk);
+    while ((cycle + 1 - accept_from) % 3 != 0) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // Beats [first, last) of the stream at the lane's pattern
+  task automatic send_segment(int first, int last, string step);
+    if (drive_pointer != first || (last - first) % 4 != 0) begin
+      fail($sformatf("%s: bench segment %0d to %0d does not follow beat %0d", step, first, last, drive_pointer));
+    end
+    align_phase();
+    drive_limit = accepted_beats + last - first;
+    drive_origin = cycle + 1;
+    drive_mode = LANE;
+    while (accepted_beats < drive_limit) begin
+      @(negedge clk);
+    end
+    drive_mode = IDLE;
+    drive_limit = -1;
+    drain(step);
+  endtask
+
+  // The lane's pattern, 30 back-to-back beats and the lane's pattern again. The burst stages a few
+  // codewords, and later payloads park behind them until the reorder limit starts a flush.
+  // Returns the number of codewords dropped.
+  task automatic send_lane_burst(string step, output int drops);
+    int dropped_before;
+    dropped_before = dropped;
+    drop_steps.delete();
+    drops_allowed = 1'b1;
+    align_phase();
+    drive_origin = cycle + 1;
+    drive_mode = LANE;
+    wait_cycles(LANE_LEAD_CYCLES);
+    drive_mode = BURST;
+    wait_cycles(BURST_CYCLES);
+    drive_origin = cycle + 1;
+    drive_mode = LANE;
+    wait_cycles(LANE_TAIL_CYCLES);
+    // End on a whole beat pair with an even count of numbered codewords
+    while (accepted_beats % 2 != 0 || (framed - dropped) % 2 != 0) begin
+      @(negedge clk);
+    end
+    drive_mode = IDLE;
+    drain(step);
+    drops_allowed = 1'b0;
+    drops = dropped - dropped_before;
+    $display("NOTE %s: %0d codewords dropped in %0d steps", step, drops, drop_steps.size());
+    if (drops == 0) begin
+      fail($sformatf("%s: the burst dropped nothing", step));
+    end
+  endtask
+
+  // Sums over the pairs of codewords [first, last)
+  function automatic int corrected_sum(int first, int last);
+    int sum;
+    sum = 0;
+    for (int c = first; c < last; c++) begin
+      sum += int'(stats[c][2:0]);
+    end
+    return sum;
+  endfunction
+
+  function automatic int failed_sum(int first, int last);
+    int sum;
+    sum = 0;
+    for (int c = first; c < last; c++) begin
+      sum += int'(stats[c][3]);
+    end
+    return sum;
+  endfunction
+
+  task automatic add_staged(int count);
+    repeat (count) count_step(STAGED_COUNT, 1);
+  endtask
+
+  // Release counters: reach the limit, hold it, and pass it in one step from below
+  task automatic test_release_counters();
+    logic [31:0] values [COUNTERS];
+    int first;
+    int last;
+    int crossing_corrected;
+    int crossing_failed;
+    int prefix_corrected;
+    int prefix_failed;
+    int best;
+
+    // Reach: the segment's own sums end exactly at the limit
+    first = SEGMENT_REACH * 3 / 2;
+    last = SEGMENT_HOLD * 3 / 2;
+    values[CW_COUNT] = LIMIT - 32'(last - first);
+    values[CORR_BITS] = LIMIT - 32'(corrected_sum(first, last));
+    values[PARITY_FAIL] = LIMIT - 32'(failed_sum(first, last));
+    load_counters(5'b00111, values);
+    send_segment(SEGMENT_REACH, SEGMENT_HOLD, "release counters reach the limit");
+    check_counters("release counters at the limit");
+
+    // Hold
+    send_segment(SEGMENT_HOLD, SEGMENT_PASS, "release counters step at the limit");
+    check_counters("release counters held");
+
+    // Pass: each counter one below the limit when its largest step of the segment comes
+    first = SEGMENT_PASS * 3 / 2;
+    last = SEGMENT_END * 3 / 2;
+    crossing_corrected = first;
+    crossing_failed = first;
+    best = 0;
+    for (int c = first; c < last; c += 2) begin
+      if (corrected_sum(c, c + 2) > best) begin
+        best = corrected_sum(c, c + 2);
+        crossing_corrected = c;
+      end
+    end
+    for (int c = last - 2; c >= first; c -= 2) begin
+      if (failed_sum(c, c + 2) == 2) begin
+        crossing_failed = c;
+      end
+    end
+    prefix_corrected = corrected_sum(first, crossing_corrected);
+    prefix_failed = failed_sum(first, crossing_failed);
+    $display("NOTE pair of codewords %0d and %0d adds %0d corrected bits, pair of %0d and %0d adds %0d parity failures",
+             crossing_corrected, crossing_corrected + 1, corrected_sum(crossing_corrected, crossing_corrected + 2),
+             crossing_failed, crossing_failed + 1, failed_sum(crossing_failed, crossing_failed + 2));
+    values[CW_COUNT] = LIMIT - 32'd1;
+    values[CORR_BITS] = LIMIT - 32'd1 - 32'(prefix_corrected);
+    values[PARITY_FAIL] = LIMIT - 32'd1 - 32'(prefix_failed);
+    load_counters(5'b00111, values);
+    send_segment(SEGMENT_PASS, SEGMENT_END, "release counters pass the limit");
+    check_counters("release counters after a step past the limit");
+  endtask
+
+  // Staging and drop counters on the burst: the first run counts from zero and gives the staged count
+  // and the drop steps, which repeat after every main reset, so the later runs place the limit on them
+  task automatic test_input_counters();
+    logic [31:0] values [COUNTERS];
+    logic [31:0] staged;
+    int drops;
+    int calibration_drops;
+    int prefix;
+    int calibration_steps [$];
+
+    // Counting from zero
+    send_lane_burst("burst from zero", calibration_drops);
+    calibration_steps = drop_steps;
+    read_counter(STAGED_COUNT, staged);
+    $display("NOTE burst from zero: %0d codewords staged", staged);
+    if (staged == 32'h0 || staged > 32'd128) begin
+      fail($sformatf("burst from zero: STAGED_COUNT %0d, expected 1 to 128", staged));
+      staged = 32'd1;
+    end
+    add_staged(int'(staged));
+    check_counters("burst from zero");
+
+    // Reach
+    main_reset();
+    values[DROP_COUNT] = LIMIT - 32'(calibration_drops);
+    values[STAGED_COUNT] = LIMIT - staged;
+    load_counters(5'b11000, values);
+    send_lane_burst("burst to the limit", drops);
+    add_staged(int'(staged));
+    check_counters("input counters at the limit");
+
+    // Hold
+    send_lane_burst("burst at the limit", drops);
+    add_staged(int'(staged));
+    check_counters("input counters held");
+
+    // A main reset clears them
+    main_reset();
+    check_counters("input counters after the main reset");
+
+    // Pass: one below the limit at the first step of two dropped codewords
+    prefix = 0;
+    foreach (calibration_steps[i]) begin
+      if (calibration_steps[i] == 2) begin
+        break;
+      end
+      prefix += calibration_steps[i];
+    end
+    values[DROP_COUNT] = LIMIT - 32'd1 - 32'(prefix);
+    load_counters(5'b01000, values);
+    send_lane_burst("burst past the limit", drops);
+    add_staged(int'(staged));
+    check_counters("DROP_COUNT after a step past the limit");
+  endtask
+
+  task automatic load_vectors();
+    $readmemh("tests/cases/stream/beats.hex", beats);
+    $readmemh("tests/cases/stream/payloads.hex", payloads);
+    $readmemh("tests/cases/stream/stats.hex", stats);
+    for (int i = 0; i < STREAM_BEATS; i++) begin
+      if ($isunknown(beats[i])) begin
+        fail($sformatf("vector beat %0d is missing", i));
+        break;
+      end
+    end
+    for (int i = 0; i < STREAM_CODEWORDS; i++) begin
+      if ($isunknown(payloads[i]) || $isunknown(stats[i])) begin
+        fail($sformatf("vector payload %0d is missing", i));
+        break;
+      end
+    end
+  endtask
+
+  // Watchdog
+  initial begin
+    #(WATCHDOG_NS);
+    fail("watchdog: the run did not finish");
+    $display("LIMITS FAIL");
+    $finish;
+  end
+
+  initial begin
+    wrap = $test$plusargs("wrap");
+    void'($value$plusargs("revision=%d", revision));
+    $display("NOTE counters expected to %s, ID revision %0d", wrap ? "wrap" : "saturate", revision);
+    load_vectors();
+    clear_model();
+
+    // Both resets, then the ID and the counters' reset value
+    repeat (MAIN_RESET_CYCLES) @(negedge clk);
+    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    rst_n = 1'b1;
+    accept_from = cycle + 1 + 3;
+    main_up = 1'b1;
+    wait_cycles(SETTLE_CYCLES);
+    check_id();
+    check_counters("after reset");
+
+    test_release_counters();
+
+    main_reset();
+    check_counters("release counters after the main reset");
+
+    test_input_counters();
+
+    main_reset();
+    check_id();
+
+    // The stimulus must have taken every counter to the limit, and stepped it there
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (!reached[k]) begin
+        fail($sformatf("%s never reached the limit exactly", counter_name[k]));
+      end
+      if (!held[k]) begin
+        fail($sformatf("%s never stepped at the limit", counter_name[k]));
+      end
+      if (!passed[k] && k != STAGED_COUNT) begin
+        fail($sformatf("%s never passed the limit in one step", counter_name[k]));
+      end
+    end
+
+    $display("NOTE %0d clk cycles", cycle);
+    if (errors == 0) begin
+      $display("LIMITS PASS");
+    end else begin
+      $display("LIMITS FAIL (%0d errors)", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tb/sdd_tb.sv b/tb/sdd_tb.sv
--- a/tb/sdd_tb.sv
+++ b/tb/sdd_tb.sv
@@ -18,7 +18,7 @@ module sdd_tb;
   localparam logic [15:0] ADDR_DROP_COUNT = 16'h010C;
   localparam logic [15:0] ADDR_STAGED_COUNT = 16'h0110;
 
-  localparam logic [31:0] ID_VALUE = {16'h5DD0, 8'(NUM_TEST_PATTERNS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5DD0, 8'(NUM_TEST_PATTERNS), 8'h02};
   localparam logic [31:0] CONFIG_DEFAULT [4] = '{32'h0005_1350, 32'h0000_0240, 32'h003A_0004, 32'h0000_0061};
   localparam logic [31:0] CONFIG_MASK [4] = '{32'h0007_7777, 32'h0000_7777, 32'h003F_3F0F, 32'h0000_0073};
 
