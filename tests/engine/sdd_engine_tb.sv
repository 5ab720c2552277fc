// Unit testbench of sdd_engine against the pass vectors of tests/cases/engine (make test-engine)
`timescale 1ns / 1ps

module sdd_engine_tb;

  localparam int MAX_LINES = 3 * 256;
  localparam int WATCHDOG_EDGES = 60000;
  localparam int RANDOM_GROUPS = 200;
  localparam int RANDOM_WORDS = 6;

  // Vectors, three lines per codeword
  logic [511:0] chan_v [MAX_LINES];
  logic [511:0] ext_v [MAX_LINES];
  logic [767:0] llr_v [MAX_LINES];
  logic [47:0]  cfg_v [MAX_LINES];
  logic [119:0] payload_v [MAX_LINES];
  logic [3:0]   stats_v [MAX_LINES];
  logic [3:0]   pass_v [MAX_LINES];
  logic [15:0]  count_v [1];
  int           words;

  // Design under test
  logic          clk;
  logic          rst_n;
  logic [1:0]    eng_phase;
  logic          in_valid;
  logic [8:0]    in_seq;
  logic [511:0]  in_data;
  logic          out_valid;
  logic [8:0]    out_seq;
  logic [119:0]  out_payload;
  logic [3:0]    out_stats;
  sdd_pkg::cfg_t cfg;
  logic [7:0]    scan_out;

  sdd_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .eng_phase   (eng_phase),
    .in_valid    (in_valid),
    .in_seq      (in_seq),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_seq     (out_seq),
    .out_payload (out_payload),
    .out_stats   (out_stats),
    .cfg         (cfg),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.37 clk = ~clk;
  end

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Admitted codewords and what they must produce
  typedef struct {
    int            cw;
    int            admit_edge;
    int            slot;
    int            seq;
    bit            random_word;
    logic [511:0]  chan;
    logic [511:0]  apriori [3];
    sdd_pkg::cfg_t cfg;
  } record_t;

  record_t records [$];
  int      reset_edge = -1;
  int      errors = 0;
  int      finished [256];
  int      checked_llr = 0;
  int      checked_ext = 0;
  int      checked_chan = 0;

  function automatic bit alive(record_t r, int event_edge, bit macro_write);
    if (r.admit_edge >= reset_edge) begin
      return 1'b1;
    end
    // A macro still samples its pins at the reset edge itself
    return macro_write ? (event_edge <= reset_edge) : (event_edge < reset_edge);
  endfunction

  // Steps 1 to 3 of a pass, written serially as in the specification
  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic logic [767:0] front_reference(input logic [511:0] chan, input logic [511:0] apriori,
                                                   input bit first, input sdd_pkg::cfg_t c,
                                                   output int a [64], output int g [64]);
    int y [64];
    int x [128];
    int ch [128];
    int e [64];
    int d [64];
    int dc [2];
    int k;
    int lo_f;
    int hi_f;
    int lo_b;
    int hi_b;
    int value;
    int thr_half;
    int thr_quarter;
    logic [767:0] word;
    for (int j = 0; j < 64; j++) begin
      y[j] = int'($signed(chan[8*j+:7]));
      ch[2*j] = -y[j];
      ch[2*j+1] = ((y[j] < 0) ? -y[j] : y[j]) - 32;
    end
    for (int i = 0; i < 128; i++) begin
      x[i] = int'($signed(apriori[4*i+:4]));
    end
    for (int j = 0; j < 64; j++) begin
      if (first) begin
        e[j] = int'(chan[8*j+7]);
      end else begin
        e[j] = 0;
        for (int b = 2 * j; b <= 2 * j + 1; b++) begin
          if (((x[b] < 0) != (ch[b] < 0)) && (((x[b] < 0) ? -x[b] : x[b]) >= int'(c.ind_thr))) begin
            e[j] = 1;
          end
        end
      end
    end
    k = int'(c.t_bb) - int'(c.t_nn);
    lo_f = int'(c.t_bb) - int'(c.t_bn);
    hi_f = int'(c.t_nb) - int'(c.t_nn);
    hi_f = (hi_f > lo_f) ? hi_f : lo_f;
    lo_b = int'(c.t_bb) - int'(c.t_nb);
    hi_b = int'(c.t_bn) - int'(c.t_nn);
    hi_b = (hi_b > lo_b) ? hi_b : lo_b;
    dc[0] = int'(c.c_b0) - int'(c.c_n0);
    dc[1] = int'(c.c_b1) - int'(c.c_n1);
    value = int'(c.c_init);
    for (int j = 0; j < 64; j++) begin
      a[j] = clamp(value + k, lo_f, hi_f);
      value = a[j] + dc[e[j]];
      d[j] = value;
    end
    g[63] = 0;
    for (int j = 62; j >= 0; j--) begin
      g[j] = clamp(g[j+1] + dc[e[j+1]] + k, lo_b, hi_b);
    end
    thr_half = int'($signed(c.dm_thr_half));
    thr_quarter = int'($signed(c.dm_thr_quarter));
    for (int j = 0; j < 64; j++) begin
      int p;
      int shift;
      p = d[j] + g[j];
      shift = (p < thr_quarter) ? 4 : (p < thr_half) ? 3 : 2;
      for (int b = 2 * j; b <= 2 * j + 1; b++) begin
        word[6*b+:6] = 6'(clamp((ch[b] >>> shift) + x[b], -31, 31));
      end
    end
    return word;
  endfunction

  task automatic fail(string what);
    errors++;
    $display("edge %0d: %s", edge_count, what);
  endtask

  // Macro pins as sampled at the coming edge
  logic [1:0]        chan_ce;
  logic [1:0]        chan_we;
  logic [1:0][5:0]   chan_addr;
  logic [1:0][511:0] chan_wdata;
  logic [1:0]        ext_ce;
  logic [1:0]        ext_we;
  logic [1:0][5:0]   ext_addr;
  logic [1:0][511:0] ext_wdata;

  always_comb begin
    chan_ce[0] = dut.u_chan_b0_lo.ce;
    chan_ce[1] = dut.u_chan_b1_lo.ce;
    chan_we[0] = dut.u_chan_b0_lo.we;
    chan_we[1] = dut.u_chan_b1_lo.we;
    chan_addr[0] = dut.u_chan_b0_lo.addr;
    chan_addr[1] = dut.u_chan_b1_lo.addr;
    chan_wdata[0] = {dut.u_chan_b0_hi.wdata, dut.u_chan_b0_lo.wdata};
    chan_wdata[1] = {dut.u_chan_b1_hi.wdata, dut.u_chan_b1_lo.wdata};
    ext_ce[0] = dut.u_ext_b0_lo.ce;
    ext_ce[1] = dut.u_ext_b1_lo.ce;
    ext_we[0] = dut.u_ext_b0_lo.we;
    ext_we[1] = dut.u_ext_b1_lo.we;
    ext_addr[0] = dut.u_ext_b0_lo.addr;
    ext_addr[1] = dut.u_ext_b1_lo.addr;
    ext_wdata[0] = {dut.u_ext_b0_hi.wdata, dut.u_ext_b0_lo.wdata};
    ext_wdata[1] = {dut.u_ext_b1_hi.wdata, dut.u_ext_b1_lo.wdata};
  end

  // Checks, after edge E for what it captured and before E + 1 for the macros
  always @(negedge clk) begin : check
    int  now;
    int  out_hits;
    bit  [1:0] chan_expected;
    bit  [1:0] chan_expected_write;
    bit  [1:0] ext_expected;
    bit  [1:0] ext_expected_write;
    now = edge_count;
    if (now == 0) begin
      // The clock starts from x in four-state simulators
      disable check;
    end
    out_hits = 0;
    chan_expected = '0;
    chan_expected_write = '0;
    ext_expected = '0;
    ext_expected_write = '0;

    if (reset_edge >= 0) begin
      if (dut.u_chan_b0_hi.ce !== chan_ce[0] || dut.u_chan_b1_hi.ce !== chan_ce[1]
          || dut.u_ext_b0_hi.ce !== ext_ce[0] || dut.u_ext_b1_hi.ce !== ext_ce[1]) begin
        fail("low and high macros of a bank differ in ce");
      end
    end

    foreach (records[i]) begin
      record_t r;
      int      bank;
      int      line;
      r = records[i];
      bank = r.slot % 2;
      line = 3 * r.cw;

      // Channel write at A + 1, reads at A + 26 and A + 52
      if (now + 1 == r.admit_edge + 1 && alive(r, now + 1, 1'b1)) begin
        chan_expected[bank] = 1'b1;
        chan_expected_write[bank] = 1'b1;
        if (chan_ce[bank] !== 1'b1 || chan_we[bank] !== 1'b1 || chan_addr[bank] !== 6'(r.slot / 2)) begin
          fail($sformatf("codeword %0d: channel write missing", r.cw));
        end else if (chan_wdata[bank] !== r.chan) begin
          fail($sformatf("codeword %0d: channel word differs", r.cw));
        end else begin
          checked_chan++;
        end
      end
      for (int pass = 2; pass <= 3; pass++) begin
        if (now + 1 == r.admit_edge + 26 * (pass - 1) && alive(r, now + 1, 1'b1)) begin
          chan_expected[bank] = 1'b1;
          ext_expected[bank] = 1'b1;
          if (chan_ce[bank] !== 1'b1 || chan_we[bank] !== 1'b0 || chan_addr[bank] !== 6'(r.slot / 2)
              || ext_ce[bank] !== 1'b1 || ext_we[bank] !== 1'b0 || ext_addr[bank] !== 6'(r.slot / 2)) begin
            fail($sformatf("codeword %0d: read of pass %0d missing", r.cw, pass));
          end
        end
      end

      // Extrinsic writes at A + 25 and A + 51
      for (int pass = 1; pass <= 2; pass++) begin
        if (now + 1 == r.admit_edge + 26 * (pass - 1) + 25 && alive(r, now + 1, 1'b1)) begin
          ext_expected[bank] = 1'b1;
          ext_expected_write[bank] = 1'b1;
          if (ext_ce[bank] !== 1'b1 || ext_we[bank] !== 1'b1 || ext_addr[bank] !== 6'(r.slot / 2)) begin
            fail($sformatf("codeword %0d: extrinsic write of pass %0d missing", r.cw, pass));
          end else if (r.random_word) begin
            records[i].apriori[pass] = ext_wdata[bank];
          end else if (ext_wdata[bank] !== ext_v[line + pass - 1]) begin
            fail($sformatf("codeword %0d: extrinsic word of pass %0d differs", r.cw, pass));
          end else begin
            checked_ext++;
          end
        end
      end

      // Recursion states in cycle 8 and the LLR word at edge 10 of each pass
      for (int pass = 1; pass <= 3; pass++) begin
        logic [511:0] apriori;
        logic [767:0] expected;
        int           a [64];
        int           g [64];
        apriori = r.random_word ? r.apriori[pass-1] : (pass == 1) ? '0 : ext_v[line + pass - 2];
        if (now == r.admit_edge + 26 * (pass - 1) + 7 && alive(r, now, 1'b0)) begin
          expected = front_reference(r.chan, apriori, pass == 1, r.cfg, a, g);
          for (int j = 0; j < 32; j++) begin
            if (int'(dut.u_west.forward_state[j]) != a[j] || int'(dut.u_east.forward_state[j]) != a[32+j]
                || int'(dut.u_west.backward_state[31-j]) != g[j] || int'(dut.u_east.backward_state[31-j]) != g[32+j]) begin
              fail($sformatf("codeword %0d: recursion state of symbol %0d or %0d differs in pass %0d", r.cw, j, 32 + j, pass));
              break;
            end
          end
        end
        if (now == r.admit_edge + 26 * (pass - 1) + 10 && alive(r, now, 1'b0)) begin
          expected = front_reference(r.chan, apriori, pass == 1, r.cfg, a, g);
          if (!r.random_word && expected !== llr_v[line + pass - 1]) begin
            fail($sformatf("codeword %0d: the bench's reference differs from llr.hex in pass %0d", r.cw, pass));
          end
          if (dut.llr !== expected) begin
            fail($sformatf("codeword %0d: LLR word of pass %0d differs", r.cw, pass));
          end else begin
            checked_llr++;
          end
        end
      end

      // Payload at A + 77
      if (now == r.admit_edge + 77 && alive(r, now, 1'b0)) begin
        out_hits++;
        if (out_valid !== 1'b1) begin
          fail($sformatf("codeword %0d: out_valid missing", r.cw));
        end else if (out_seq !== 9'(r.seq)
                     || (!r.random_word && (out_payload !== payload_v[line + 2] || out_stats !== stats_v[line + 2]))) begin
          fail($sformatf("codeword %0d: output differs (seq %0d/%0d, stats %h/%h)", r.cw, out_seq, r.seq,
                         out_stats, stats_v[line + 2]));
        end else if (!r.random_word) begin
          finished[r.cw]++;
        end
      end
    end

    if (out_hits == 0 && out_valid !== 1'b0) begin
      fail("out_valid without a codeword");
    end
    for (int b = 0; b < 2; b++) begin
      if (chan_ce[b] !== chan_expected[b] || (chan_expected[b] && chan_we[b] !== chan_expected_write[b])) begin
        fail($sformatf("unexpected channel access in bank %0d", b));
      end
      if (ext_ce[b] !== ext_expected[b] || (ext_expected[b] && ext_we[b] !== ext_expected_write[b])) begin
        fail($sformatf("unexpected extrinsic access in bank %0d", b));
      end
    end

    // Drop codewords that are done or were lost to a reset
    for (int i = records.size() - 1; i >= 0; i--) begin
      if (now >= records[i].admit_edge + 77 || !alive(records[i], now, 1'b0)) begin
        records.delete(i);
      end
    end
  end

  // Stimulus
  int next_admit;
  int slot;
  int seq;
  int pending [$];

  task automatic reset_engine(input int cycles, input int phase);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    eng_phase = 2'(phase);
    reset_edge = edge_count + 1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    next_admit = edge_count + 1 + phase;
    slot = 0;
  endtask

  // Drives one admission slot, valid or empty, and returns one cycle later
  int random_flag_percent;

  function automatic logic [2:0] corner_cost();
    case ($urandom() % 3)
      0: return 3'd0;
      1: return 3'd7;
      default: return 3'($urandom());
    endcase
  endfunction

  task automatic admission(input int cw, input bit random_word = 1'b0);
    while (next_admit < edge_count + 1) begin
      next_admit += 3;
      slot = (slot + 1) % 128;
    end
    while (edge_count + 1 != next_admit) begin
      @(negedge clk);
    end
    in_data = {16{$urandom()}};
    if (cw >= 0) begin
      record_t r;
      if (random_word) begin
        for (int j = 0; j < 64; j++) begin
          in_data[8*j+:7] = 7'($urandom());
          in_data[8*j+7] = ($urandom() % 100) < random_flag_percent;
        end
      end else begin
        in_data = chan_v[3*cw];
      end
      in_valid = 1'b1;
      in_seq = 9'(seq);
      r.cw = cw;
      r.admit_edge = next_admit;
      r.slot = slot;
      r.seq = seq % 512;
      r.random_word = random_word;
      r.chan = in_data;
      r.apriori[0] = '0;
      r.cfg = cfg;
      records.push_back(r);
      seq++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_seq = 9'($urandom());
    next_admit += 3;
    slot = (slot + 1) % 128;
  endtask

  task automatic drain();
    while (records.size() > 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  // Sends the codewords in order, leaving a slot empty with the given
  // probability in percent
  task automatic send(input int first, input int last, input int gap_percent);
    for (int cw = first; cw <= last; cw++) begin
      while (gap_percent > 0 && ($urandom() % 100) < gap_percent) begin
        admission(-1);
      end
      admission(cw);
    end
  endtask

  // Resends the codewords that a reset lost
  task automatic resend_lost(input int first, input int last);
    for (int cw = first; cw <= last; cw++) begin
      if (finished[cw] == 0) begin
        admission(cw);
      end
    end
  endtask

  initial begin
    int group_start [$];
    int group_end [$];

    $readmemh("tests/cases/engine/count.hex", count_v);
    $readmemh("tests/cases/engine/chan.hex", chan_v);
    $readmemh("tests/cases/engine/ext.hex", ext_v);
    $readmemh("tests/cases/engine/llr.hex", llr_v);
    $readmemh("tests/cases/engine/cfg.hex", cfg_v);
    $readmemh("tests/cases/engine/payload.hex", payload_v);
    $readmemh("tests/cases/engine/stats.hex", stats_v);
    $readmemh("tests/cases/engine/pass.hex", pass_v);
    words = int'(count_v[0]);
    if (words < 16 || words > MAX_LINES / 3 || pass_v[3*words-1] !== 4'd3) begin
      $display("vectors missing or malformed (%0d codewords)", words);
      $display("BENCH FAIL");
      $finish;
    end

    // Codewords that share a configuration are adjacent
    group_start.push_back(0);
    for (int cw = 1; cw < words; cw++) begin
      if (cfg_v[3*cw] !== cfg_v[3*cw-3]) begin
        group_end.push_back(cw - 1);
        group_start.push_back(cw);
      end
    end
    group_end.push_back(words - 1);

    rst_n = 1'b0;
    eng_phase = 2'd0;
    in_valid = 1'b0;
    in_seq = '0;
    in_data = '0;
    seq = 0;
    cfg = cfg_v[0];
    foreach (finished[i]) begin
      finished[i] = 0;
    end
    repeat (3) @(negedge clk);

    for (int g = 0; g < group_start.size(); g++) begin
      int first;
      int last;
      first = group_start[g];
      last = group_end[g];
      drain();
      cfg = cfg_v[3*first];
      case (g % 4)
        0: reset_engine(16, 0);
        1: reset_engine(1, 2);
        2: repeat (4) @(negedge clk);
        default: reset_engine(3, 1);
      endcase
      if (last - first >= 20) begin
        // Back to back from the first edge after reset, then gaps, a reset
        // in mid-stream, and the rest with other gaps
        send(first, first + 11, 0);
        send(first + 12, first + 19, 30);
        repeat (40) @(negedge clk);
        reset_engine(2, 1);
        resend_lost(first, first + 19);
        send(first + 20, last - 8, 50);
        send(last - 7, last, 0);
      end else begin
        send(first, last, (g % 2) ? 0 : 40);
      end
    end
    drain();

    // Random channel words and configurations, checked up to the LLR word
    for (int g = 0; g < RANDOM_GROUPS; g++) begin
      drain();
      // Corner values of the costs reach the limits of the recursion maps
      cfg = 48'({$urandom(), $urandom()});
      cfg.t_nn = corner_cost();
      cfg.t_nb = corner_cost();
      cfg.t_bn = corner_cost();
      cfg.t_bb = corner_cost();
      cfg.c_n0 = corner_cost();
      cfg.c_n1 = corner_cost();
      cfg.c_b0 = corner_cost();
      cfg.c_b1 = corner_cost();
      cfg.c_init = corner_cost();
      if (g % 4 == 3) begin
        // Widest state range, -7 to 7 in both directions
        cfg.t_nn = 3'd0;
        cfg.t_nb = 3'd7;
        cfg.t_bn = 3'd7;
        cfg.t_bb = 3'd0;
      end
      random_flag_percent = $urandom() % 101;
      reset_engine(1, g % 3);
      for (int n = 0; n < RANDOM_WORDS; n++) begin
        while (($urandom() % 100) < 20) begin
          admission(-1);
        end
        admission(n, 1'b1);
      end
    end
    drain();

    for (int cw = 0; cw < words; cw++) begin
      if (finished[cw] != 1) begin
        fail($sformatf("codeword %0d finished %0d times", cw, finished[cw]));
      end
    end
    $display("%0d codewords, %0d LLR words, %0d extrinsic words, %0d channel words checked, %0d edges",
             words, checked_llr, checked_ext, checked_chan, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (edge_count >= WATCHDOG_EDGES);
    $display("watchdog: stopped after %0d edges", edge_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
