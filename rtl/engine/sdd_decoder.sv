// List decoder: hard decisions, LRPs, test patterns, decision and extrinsics
//
// A pass enters every cycle as 128 LLRs and leaves 14 register ranks later as
// the extrinsic word, the payload and the statistics. The LRP search, the
// pattern metrics and the best pattern run in submodules, and the competing
// metrics are formed on a handful of slots before they are scattered back to
// the positions. Each rank has its own clock gate, enabled by the pass valid
// flag travelling beside the data.
module sdd_decoder
  import sdd_dec_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic         check_enable,   // assertions only
  input  logic [767:0] llr,
  input  logic [1:0]   ext_shift,
  input  logic [2:0]   ext_default,
  output logic [511:0] ext_word,
  output logic [119:0] payload,
  output logic [3:0]   stats
);

  // Rank clocks, rank e capturing at edge e of the pass
  logic [23:10] live;
  logic [24:11] stage_clk;

  assign live[10] = valid_in;

  always_ff @(posedge clk) begin
    live[23:11] <= live[22:10];
  end

  for (genvar e = 11; e <= 24; e++) begin : g_gate
    sdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (live[e-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[e])
    );
  end

  // Hard decisions and reliabilities
  logic [127:0]      hard;
  logic [127:0][4:0] rel;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      logic signed [5:0] value;
      value = llr[6*i+:6];
      hard[i] = value[5];
      rel[i] = value[5] ? 5'(-value) : 5'(value);
    end
  end

  // The absolute value above holds only because -32 never arrives
  for (genvar i = 0; i < 128; i++) begin : g_range
    llr_in_range : assert property (@(posedge clk) disable iff (!check_enable) valid_in |-> llr[6*i+:6] != 6'b100000);
  end

  // Syndrome per half, so only 14 bits cross the middle
  logic [5:0] west_syndrome;
  logic [5:0] east_syndrome;
  logic       west_parity;
  logic       east_parity;

  always_comb begin
    west_syndrome = '0;
    east_syndrome = '0;
    west_parity = 1'b0;
    east_parity = 1'b0;
    for (int i = 0; i < 64; i++) begin
      west_syndrome = west_syndrome ^ ({6{hard[i]}} & 6'(i));
      east_syndrome = east_syndrome ^ ({6{hard[64+i]}} & 6'(i));
      west_parity = west_parity ^ hard[i];
      east_parity = east_parity ^ hard[64+i];
    end
  end

  logic [5:0] west_syndrome_q;
  logic [5:0] east_syndrome_q;
  logic       west_parity_q;
  logic       east_parity_q;

  always_ff @(posedge stage_clk[11]) begin
    west_syndrome_q <= west_syndrome;
    east_syndrome_q <= east_syndrome;
    west_parity_q <= west_parity;
    east_parity_q <= east_parity;
  end

  // Hard word and reliability lines. Every other rank stores the complement,
  // so the flops, whose only output is inverted, chain without inverters.
  for (genvar e = 11; e <= 23; e++) begin : g_hard
    logic [127:0] q;
    if (e == 11) begin : g_first
      always_ff @(posedge stage_clk[e]) begin
        q <= hard;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[e]) begin
        q <= ~g_hard[e-1].q;
      end
    end
  end

  for (genvar e = 11; e <= 15; e++) begin : g_rel
    logic [127:0][4:0] q;
    if (e == 11) begin : g_first
      always_ff @(posedge stage_clk[e]) begin
        q <= rel;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[e]) begin
        q <= ~g_rel[e-1].q;
      end
    end
  end

  // Syndrome and parity beside the LRP search
  for (genvar e = 12; e <= 14; e++) begin : g_syndrome
    logic [6:0] syndrome;
    logic       parity;
    if (e == 12) begin : g_first
      always_ff @(posedge stage_clk[e]) begin
        syndrome <= {east_parity_q, west_syndrome_q ^ east_syndrome_q};
        parity <= west_parity_q ^ east_parity_q;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[e]) begin
        syndrome <= g_syndrome[e-1].syndrome;
        parity <= g_syndrome[e-1].parity;
      end
    end
  end

  // Least reliable positions
  logic [4:0][4:0] lrp_rel;
  logic [4:0][6:0] lrp_index;

  sdd_dec_lrp u_lrp (
    .stage_clk (stage_clk),
    .check_enable (check_enable),
    .rel_in    (rel),
    .rel       (g_rel[11].q),
    .lrp_rel   (lrp_rel),
    .lrp_index (lrp_index)
  );

  // Test patterns
  logic [PATTERNS-1:0][7:0]    metric;
  logic [PATTERNS-1:0]         valid;
  logic                        pattern_parity;
  logic [6:0]                  pattern_syndrome;
  logic [4:0][6:0]             pattern_lrp_index;
  logic [UNITS-1:0][4:0]       loc_on_lrp;
  logic [UNITS-1:0][UNITS-1:0] loc_equal;

  sdd_dec_patterns u_patterns (
    .stage_clk     (stage_clk),
    .lrp_rel       (lrp_rel),
    .lrp_index     (lrp_index),
    .syndrome      (g_syndrome[14].syndrome),
    .parity        (g_syndrome[14].parity),
    .rel           (g_rel[15].q),
    .metric        (metric),
    .valid         (valid),
    .parity_out    (pattern_parity),
    .syndrome_out  (pattern_syndrome),
    .lrp_index_out (pattern_lrp_index),
    .loc_on_lrp    (loc_on_lrp),
    .loc_equal     (loc_equal)
  );

  // Best pattern
  logic [4:0] best;
  logic [7:0] best_metric;

  sdd_dec_best u_best (
    .stage_clk   (stage_clk),
    .metric      (metric),
    .valid       (valid),
    .best        (best),
    .best_metric (best_metric)
  );

  // Competing metrics per slot
  logic [4:0][2:0]       lrp_value;
  logic [4:0]            lrp_flip;
  logic [2:0]            best_loc_value;
  logic                  best_loc_flip;
  logic [UNITS-1:0][2:0] loc_value;
  logic [UNITS-1:0]      best_unit;
  logic [2:0]            corrected;
  logic                  slot_parity;
  logic [6:0]            slot_syndrome;
  logic [4:0][6:0]       slot_lrp_index;

  sdd_dec_compete u_compete (
    .stage_clk      (stage_clk),
    .ext_shift      (ext_shift),
    .ext_default    (ext_default),
    .metric         (metric),
    .valid          (valid),
    .parity         (pattern_parity),
    .syndrome       (pattern_syndrome),
    .lrp_index      (pattern_lrp_index),
    .loc_on_lrp     (loc_on_lrp),
    .loc_equal      (loc_equal),
    .best           (best),
    .best_metric    (best_metric),
    .lrp_value      (lrp_value),
    .lrp_flip       (lrp_flip),
    .best_loc_value (best_loc_value),
    .best_loc_flip  (best_loc_flip),
    .loc_value      (loc_value),
    .best_unit_out  (best_unit),
    .corrected      (corrected),
    .parity_out     (slot_parity),
    .syndrome_out   (slot_syndrome),
    .lrp_index_out  (slot_lrp_index)
  );

  // Back to the positions
  sdd_dec_scatter u_scatter (
    .stage_clk      (stage_clk),
    .ext_default    (ext_default),
    .lrp_value      (lrp_value),
    .lrp_flip       (lrp_flip),
    .best_loc_value (best_loc_value),
    .best_loc_flip  (best_loc_flip),
    .loc_value      (loc_value),
    .best_unit      (best_unit),
    .corrected      (corrected),
    .parity         (slot_parity),
    .syndrome       (slot_syndrome),
    .lrp_index      (slot_lrp_index),
    .hard           (g_hard[23].q),
    .ext_word       (ext_word),
    .payload        (payload),
    .stats          (stats)
  );

endmodule
