// Competing metrics at the positions where some candidate differs from the decision
//
// A candidate can differ from the decision only at the five LRPs and at the
// error locations of the patterns, so we work on those slots and leave the
// scatter to the 128 positions for later. Metric differences are scaled and
// saturated at 7 before the minimum is taken, which is exact because the
// scaling is monotonic. A slot carries its extrinsic magnitude XOR the
// default, so a position that no slot reaches decodes to the default.
module sdd_dec_compete
  import sdd_dec_pkg::*;
(
  input  logic [24:11]                stage_clk,
  input  logic [1:0]                  ext_shift,
  input  logic [2:0]                  ext_default,
  input  logic [PATTERNS-1:0][7:0]    metric,
  input  logic [PATTERNS-1:0]         valid,
  input  logic                        parity,
  input  logic [6:0]                  syndrome,
  input  logic [4:0][6:0]             lrp_index,
  input  logic [UNITS-1:0][4:0]       loc_on_lrp,
  input  logic [UNITS-1:0][UNITS-1:0] loc_equal,
  input  logic [4:0]                  best,
  input  logic [7:0]                  best_metric,
  output logic [4:0][2:0]             lrp_value,
  output logic [4:0]                  lrp_flip,
  output logic [2:0]                  best_loc_value,
  output logic                        best_loc_flip,
  output logic [UNITS-1:0][2:0]       loc_value,
  output logic [UNITS-1:0]            best_unit_out,
  output logic [2:0]                  corrected,
  output logic                        parity_out,
  output logic [6:0]                  syndrome_out,
  output logic [4:0][6:0]             lrp_index_out
);

  // Wait for the best pattern. The first rank stores the complement, so the
  // flops, whose only output is inverted, chain without inverters.
  logic [PATTERNS-1:0][7:0]    metric_18_n;
  logic [PATTERNS-1:0]         valid_18_n;
  logic                        parity_18_n;
  logic [6:0]                  syndrome_18_n;
  logic [4:0][6:0]             lrp_index_18_n;
  logic [UNITS-1:0][4:0]       loc_on_lrp_18_n;
  logic [UNITS-1:0][UNITS-1:0]  loc_equal_18_n;
  logic [PATTERNS-1:0][7:0]    metric_19;
  logic [PATTERNS-1:0]         valid_19;
  logic                        parity_19;
  logic [6:0]                  syndrome_19;
  logic [4:0][6:0]             lrp_index_19;
  logic [UNITS-1:0][4:0]       loc_on_lrp_19;
  logic [UNITS-1:0][UNITS-1:0]  loc_equal_19;
  logic [UNITS-1:0][UNITS-1:0]  loc_equal_q;

  always_ff @(posedge stage_clk[18]) begin
    valid_18_n <= ~valid;
    parity_18_n <= ~parity;
    syndrome_18_n <= ~syndrome;
    lrp_index_18_n <= ~lrp_index;
    loc_on_lrp_18_n <= ~loc_on_lrp;
  end

  always_ff @(posedge stage_clk[19]) begin
    valid_19 <= ~valid_18_n;
    parity_19 <= ~parity_18_n;
    syndrome_19 <= ~syndrome_18_n;
    lrp_index_19 <= ~lrp_index_18_n;
    loc_on_lrp_19 <= ~loc_on_lrp_18_n;
  end

  for (genvar t = 0; t < PATTERNS; t++) begin : g_metric
    localparam int WIDTH = metric_width(t);
    always_ff @(posedge stage_clk[18]) begin
      metric_18_n[t][WIDTH-1:0] <= ~metric[t][WIDTH-1:0];
    end
    always_ff @(posedge stage_clk[19]) begin
      metric_19[t][WIDTH-1:0] <= ~metric_18_n[t][WIDTH-1:0];
    end
    if (WIDTH < 8) begin : g_zero
      assign metric_18_n[t][7:WIDTH] = '1;
      assign metric_19[t][7:WIDTH] = '0;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_row
    for (genvar v = 0; v < UNITS; v++) begin : g_column
      if (u < v && pair_possible(u, v)) begin : g_pair
        always_ff @(posedge stage_clk[18]) begin
          loc_equal_18_n[u][v] <= ~loc_equal[u][v];
        end
        always_ff @(posedge stage_clk[19]) begin
          loc_equal_19[u][v] <= ~loc_equal_18_n[u][v];
        end
        always_ff @(posedge stage_clk[20]) begin
          loc_equal_q[u][v] <= loc_equal_19[u][v];
        end
      end else begin : g_none
        assign loc_equal_18_n[u][v] = 1'b1;
        assign loc_equal_19[u][v] = 1'b0;
        assign loc_equal_q[u][v] = 1'b0;
      end
    end
  end

  // Flip sets of the patterns and of the best one, on the LRPs
  logic [PATTERNS-1:0]      best_hot;
  logic [PATTERNS-1:0]      has_loc;
  logic [PATTERNS-1:0][4:0] member;
  logic [4:0]               best_member;
  logic [4:0]               best_mask;
  logic                     best_has_loc;
  logic [UNITS-1:0]         best_unit;
  logic                     best_loc_on_lrp;
  logic [UNITS-1:0]         best_equal;
  logic [UNITS-1:0]         unit_active;

  always_comb begin
    best_member = '0;
    best_mask = '0;
    best_has_loc = 1'b0;
    best_unit = '0;
    for (int t = 0; t < PATTERNS; t++) begin
      best_hot[t] = best == 5'(t);
      has_loc[t] = parity_19 ^ pattern_odd(t);
      for (int j = 0; j < 5; j++) begin
        member[t][j] = mask_has(t, j) | (has_loc[t] & loc_on_lrp_19[unit_of(t)][j]);
      end
      if (best_hot[t]) begin
        best_member = best_member | member[t];
        best_mask = best_mask | pattern_mask(t);
        best_has_loc = best_has_loc | has_loc[t];
        best_unit[unit_of(t)] = best_unit[unit_of(t)] | has_loc[t];
      end
    end
    best_loc_on_lrp = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      best_loc_on_lrp = best_loc_on_lrp | (best_unit[u] & |loc_on_lrp_19[u]);
      best_equal[u] = best_unit[u];
      for (int v = 0; v < UNITS; v++) begin
        if (u < v) begin
          best_equal[u] = best_equal[u] | (best_unit[v] & loc_equal_19[u][v]);
        end
        if (v < u) begin
          best_equal[u] = best_equal[u] | (best_unit[v] & loc_equal_19[v][u]);
        end
      end
      if (parity_19) begin
        unit_active[u] = class_member(u, 1'b0) >= 0;
      end else begin
        unit_active[u] = class_member(u, 1'b1) >= 0;
      end
    end
  end

  // Scaled metric differences
  logic [PATTERNS-1:0][2:0] delta;

  always_comb begin
    for (int t = 0; t < PATTERNS; t++) begin
      logic [7:0] difference;
      difference = (metric_19[t] - best_metric) >> ext_shift;
      delta[t] = difference > 8'd7 ? 3'd7 : difference[2:0];
    end
  end

  // Which patterns compete at each slot
  logic [4:0][PATTERNS-1:0] lrp_rival;
  logic [PATTERNS-1:0]      best_loc_rival;
  logic                     best_loc_needed;
  logic [UNITS-1:0]         loc_kept;

  always_comb begin
    for (int t = 0; t < PATTERNS; t++) begin
      for (int j = 0; j < 5; j++) begin
        lrp_rival[j][t] = valid_19[t] & (member[t][j] ^ best_member[j]);
      end
      best_loc_rival[t] = valid_19[t] & !(has_loc[t] & best_equal[unit_of(t)]);
    end
    best_loc_needed = best_has_loc & !best_loc_on_lrp;
    for (int u = 0; u < UNITS; u++) begin
      loc_kept[u] = unit_active[u] & !(|loc_on_lrp_19[u]) & !(best_has_loc & best_equal[u]);
    end
  end

  logic [PATTERNS-1:0][2:0]    delta_q;
  logic [4:0][PATTERNS-1:0]    lrp_rival_q;
  logic [PATTERNS-1:0]         best_loc_rival_q;
  logic                        best_loc_needed_q;
  logic [UNITS-1:0]            loc_kept_q;
  logic [4:0]                  best_member_q;
  logic [UNITS-1:0]            best_unit_q;
  logic [2:0]                  corrected_q;
  logic                        parity_q;
  logic [6:0]                  syndrome_q;
  logic [4:0][6:0]             lrp_index_q;

  always_ff @(posedge stage_clk[20]) begin
    delta_q <= delta;
    lrp_rival_q <= lrp_rival;
    best_loc_rival_q <= best_loc_rival;
    best_loc_needed_q <= best_loc_needed;
    loc_kept_q <= loc_kept;
    best_member_q <= best_member;
    best_unit_q <= best_unit;
    corrected_q <= 3'(popcount5(best_mask)) + 3'(best_has_loc);
    parity_q <= parity_19;
    syndrome_q <= syndrome_19;
    lrp_index_q <= lrp_index_19;
  end

  // Minimum over a set of patterns, as the count of levels below which no
  // member lies
  logic [PATTERNS-1:0][7:1] below;
  logic [UNITS-1:0][7:1]    unit_below;

  always_comb begin
    for (int t = 0; t < PATTERNS; t++) begin
      for (int k = 1; k <= 7; k++) begin
        below[t][k] = delta_q[t] < 3'(k);
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      unit_below[u] = '0;
      if (parity_q && class_member(u, 1'b0) >= 0) begin
        unit_below[u] = below[class_member(u, 1'b0)];
      end
      if (!parity_q && class_member(u, 1'b1) >= 0) begin
        unit_below[u] = below[class_member(u, 1'b1)];
      end
    end
  end

  function automatic logic [2:0] level_count(input logic [7:1] any_below);
    logic [2:0] count;
    count = '0;
    for (int k = 1; k <= 7; k++) begin
      count = count + 3'(!any_below[k]);
    end
    return count;
  endfunction

  logic [4:0][2:0]       lrp_slot;
  logic [2:0]            best_loc_slot;
  logic [UNITS-1:0][2:0] loc_slot;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [7:1] any_below;
      any_below = '0;
      for (int t = 0; t < PATTERNS; t++) begin
        any_below = any_below | ({7{lrp_rival_q[j][t]}} & below[t]);
      end
      lrp_slot[j] = '0;
      if (|lrp_rival_q[j]) begin
        lrp_slot[j] = level_count(any_below) ^ ext_default;
      end
    end
    begin
      logic [7:1] any_below;
      any_below = '0;
      for (int t = 0; t < PATTERNS; t++) begin
        any_below = any_below | ({7{best_loc_rival_q[t]}} & below[t]);
      end
      best_loc_slot = '0;
      if (best_loc_needed_q && |best_loc_rival_q) begin
        best_loc_slot = level_count(any_below) ^ ext_default;
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      logic [7:1] any_below;
      any_below = unit_below[u];
      for (int v = 0; v < UNITS; v++) begin
        if (u < v) begin
          any_below = any_below | ({7{loc_equal_q[u][v]}} & unit_below[v]);
        end
        if (v < u) begin
          any_below = any_below | ({7{loc_equal_q[v][u]}} & unit_below[v]);
        end
      end
      loc_slot[u] = '0;
      if (loc_kept_q[u]) begin
        loc_slot[u] = level_count(any_below) ^ ext_default;
      end
    end
  end

  always_ff @(posedge stage_clk[21]) begin
    lrp_value <= lrp_slot;
    lrp_flip <= best_member_q;
    best_loc_value <= best_loc_slot;
    best_loc_flip <= best_loc_needed_q;
    loc_value <= loc_slot;
    best_unit_out <= best_unit_q;
    corrected <= corrected_q;
    parity_out <= parity_q;
    syndrome_out <= syndrome_q;
    lrp_index_out <= lrp_index_q;
  end

endmodule
