// Test patterns: error location, reliability lookup and metric per pattern
//
// Only the patterns of one size parity have an extra error location, so a
// lookup unit serves one pattern of each class and the hard-word parity picks
// the class. A pattern whose location falls on one of its own flipped LRPs
// repeats an earlier, smaller pattern with the same flip set, so it is marked
// invalid: the earlier one wins every tie and competes the same everywhere.
// Metrics are carried without saturation, and the valid flag travels beside.
module sdd_dec_patterns
  import sdd_dec_pkg::*;
(
  input  logic [24:11]                  stage_clk,
  input  logic [4:0][4:0]               lrp_rel,
  input  logic [4:0][6:0]               lrp_index,
  input  logic [6:0]                    syndrome,
  input  logic                          parity,
  input  logic [127:0][4:0]             rel,
  output logic [PATTERNS-1:0][7:0]      metric,
  output logic [PATTERNS-1:0]           valid,
  output logic                          parity_out,
  output logic [6:0]                    syndrome_out,
  output logic [4:0][6:0]               lrp_index_out,
  output logic [UNITS-1:0][4:0]         loc_on_lrp,
  output logic [UNITS-1:0][UNITS-1:0]   loc_equal
);

  // Syndrome of each pattern and the unit locations
  logic [PATTERNS-1:0][6:0] pattern_syndrome;
  logic [PATTERNS-1:0]      pattern_zero;
  logic [UNITS-1:0][6:0]    loc;

  always_comb begin
    for (int t = 0; t < PATTERNS; t++) begin
      pattern_syndrome[t] = syndrome;
      for (int k = 0; k < 5; k++) begin
        if (mask_has(t, k)) begin
          pattern_syndrome[t] = pattern_syndrome[t] ^ lrp_index[k];
        end
      end
      pattern_zero[t] = pattern_syndrome[t] == '0;
    end
    for (int u = 0; u < UNITS; u++) begin
      loc[u] = '0;
      if (parity && class_member(u, 1'b0) >= 0) begin
        loc[u] = pattern_syndrome[class_member(u, 1'b0)];
      end
      if (!parity && class_member(u, 1'b1) >= 0) begin
        loc[u] = pattern_syndrome[class_member(u, 1'b1)];
      end
    end
  end

  logic [UNITS-1:0][6:0]    loc_q;
  logic [PATTERNS-1:0]      zero_q;
  logic                     parity_q;
  logic [6:0]               syndrome_q;
  logic [4:0][6:0]          lrp_index_q;
  logic [4:0][4:0]          lrp_rel_q;

  always_ff @(posedge stage_clk[15]) begin
    loc_q <= loc;
    zero_q <= pattern_zero;
    parity_q <= parity;
    syndrome_q <= syndrome;
    lrp_index_q <= lrp_index;
    lrp_rel_q <= lrp_rel;
  end

  // Reliability at each location
  logic [UNITS-1:0][4:0] loc_rel;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      loc_rel[u] = rel[loc_q[u]];
    end
  end

  // Reliability sums over the flipped LRPs, pairs shared
  logic [4:0][4:0][5:0]     pair_sum;
  logic [PATTERNS-1:0][6:0] flip_sum;

  always_comb begin
    pair_sum = '0;
    for (int a = 0; a < 5; a++) begin
      for (int b = a + 1; b < 5; b++) begin
        pair_sum[a][b] = 6'(lrp_rel_q[a]) + 6'(lrp_rel_q[b]);
      end
    end
    for (int t = 0; t < PATTERNS; t++) begin
      flip_sum[t] = '0;
      if (popcount5(pattern_mask(t)) == 1) begin
        for (int a = 0; a < 5; a++) begin
          if (mask_has(t, a)) begin
            flip_sum[t] = 7'(lrp_rel_q[a]);
          end
        end
      end
      if (popcount5(pattern_mask(t)) >= 2) begin
        flip_sum[t] = 7'(pair_sum[lowest_member(t, 0)][lowest_member(t, 1)]);
      end
      if (popcount5(pattern_mask(t)) == 3) begin
        flip_sum[t] = flip_sum[t] + 7'(lrp_rel_q[lowest_member(t, 2)]);
      end
      if (popcount5(pattern_mask(t)) == 4) begin
        flip_sum[t] = flip_sum[t] + 7'(pair_sum[lowest_member(t, 2)][lowest_member(t, 3)]);
      end
    end
  end

  // Unit pairs of each class that can share a location. This is a table
  // because Verilator's line coverage crashes on the function called inside
  // the loop below.
  function automatic logic [1:0][UNITS-1:0][UNITS-1:0] meet_table();
    logic [1:0][UNITS-1:0][UNITS-1:0] table_out;
    table_out = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int v = 0; v < UNITS; v++) begin
        table_out[0][u][v] = units_may_meet(u, v, 1'b0);
        table_out[1][u][v] = units_may_meet(u, v, 1'b1);
      end
    end
    return table_out;
  endfunction

  localparam logic [1:0][UNITS-1:0][UNITS-1:0] MAY_MEET = meet_table();

  // Location against the LRPs and against the other units of the class
  logic [UNITS-1:0][4:0]       loc_lrp;
  logic [UNITS-1:0]            loc_own;
  logic [UNITS-1:0][UNITS-1:0] loc_same;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int j = 0; j < 5; j++) begin
        loc_lrp[u][j] = loc_q[u] == lrp_index_q[j];
      end
      if (parity_q) begin
        loc_own[u] = |(loc_lrp[u] & unit_pattern_mask(u, 1'b0));
      end else begin
        loc_own[u] = |(loc_lrp[u] & unit_pattern_mask(u, 1'b1));
      end
    end
    loc_same = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int v = u + 1; v < UNITS; v++) begin
        if (parity_q && MAY_MEET[0][u][v]) begin
          loc_same[u][v] = loc_q[u] == loc_q[v];
        end
        if (!parity_q && MAY_MEET[1][u][v]) begin
          loc_same[u][v] = loc_q[u] == loc_q[v];
        end
      end
    end
  end

  logic [UNITS-1:0][4:0]       loc_rel_q;
  logic [PATTERNS-1:0][6:0]    flip_sum_q;
  logic [UNITS-1:0]            loc_own_q;
  logic [PATTERNS-1:0]         zero_qq;
  logic [UNITS-1:0][4:0]       loc_lrp_q;
  logic [UNITS-1:0][UNITS-1:0] loc_same_q;
  logic                        parity_qq;
  logic [6:0]                  syndrome_qq;
  logic [4:0][6:0]             lrp_index_qq;

  always_ff @(posedge stage_clk[16]) begin
    loc_rel_q <= loc_rel;
    loc_lrp_q <= loc_lrp;
    loc_own_q <= loc_own;
    zero_qq <= zero_q;
    parity_qq <= parity_q;
    syndrome_qq <= syndrome_q;
    lrp_index_qq <= lrp_index_q;
  end

  // Only the unit pairs that can meet get flops, the upper triangle
  for (genvar u = 0; u < UNITS; u++) begin : g_row
    for (genvar v = 0; v < UNITS; v++) begin : g_column
      if (u < v && pair_possible(u, v)) begin : g_pair
        always_ff @(posedge stage_clk[16]) begin
          loc_same_q[u][v] <= loc_same[u][v];
        end
        always_ff @(posedge stage_clk[17]) begin
          loc_equal[u][v] <= loc_same_q[u][v];
        end
      end else begin : g_none
        assign loc_same_q[u][v] = 1'b0;
        assign loc_equal[u][v] = 1'b0;
      end
    end
  end

  // Sums and metrics keep flops only up to their largest value
  for (genvar t = 0; t < PATTERNS; t++) begin : g_sum
    localparam int WIDTH = sum_width(t);
    if (WIDTH > 0) begin : g_flops
      always_ff @(posedge stage_clk[16]) begin
        flip_sum_q[t][WIDTH-1:0] <= flip_sum[t][WIDTH-1:0];
      end
    end
    if (WIDTH < 7) begin : g_zero
      assign flip_sum_q[t][6:WIDTH] = '0;
    end
  end

  // Metric and validity
  logic [PATTERNS-1:0][7:0]    pattern_metric;
  logic [PATTERNS-1:0]         pattern_valid;

  always_comb begin
    for (int t = 0; t < PATTERNS; t++) begin
      if (parity_qq ^ pattern_odd(t)) begin
        pattern_metric[t] = 8'(flip_sum_q[t]) + 8'(loc_rel_q[unit_of(t)]);
        pattern_valid[t] = !loc_own_q[unit_of(t)];
      end else begin
        pattern_metric[t] = 8'(flip_sum_q[t]);
        pattern_valid[t] = zero_qq[t];
      end
    end
  end

  for (genvar t = 0; t < PATTERNS; t++) begin : g_metric
    localparam int WIDTH = metric_width(t);
    always_ff @(posedge stage_clk[17]) begin
      metric[t][WIDTH-1:0] <= pattern_metric[t][WIDTH-1:0];
    end
    if (WIDTH < 8) begin : g_zero
      assign metric[t][7:WIDTH] = '0;
    end
  end

  always_ff @(posedge stage_clk[17]) begin
    valid <= pattern_valid;
    parity_out <= parity_qq;
    syndrome_out <= syndrome_qq;
    lrp_index_out <= lrp_index_qq;
    loc_on_lrp <= loc_lrp_q;
  end

endmodule
