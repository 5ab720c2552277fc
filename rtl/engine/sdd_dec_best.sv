// Pattern of least metric, the lower pattern number on a tie
module sdd_dec_best
  import sdd_dec_pkg::*;
(
  input  logic [24:11]             stage_clk,
  input  logic [PATTERNS-1:0][7:0] metric,
  input  logic [PATTERNS-1:0]      valid,
  output logic [4:0]               best,
  output logic [7:0]               best_metric
);

  localparam int LEVELS = $clog2(PATTERNS);
  localparam int SPLIT = LEVELS / 2;
  localparam int MID_NODES = (PATTERNS + (1 << SPLIT) - 1) >> SPLIT;

  function automatic int nodes_at(input int level);
    return (PATTERNS + (1 << level) - 1) >> level;
  endfunction

  function automatic int widest_metric(input int first, input int last);
    int widest;
    widest = 0;
    for (int t = first; t <= last; t++) begin
      if (metric_width(t) > widest) begin
        widest = metric_width(t);
      end
    end
    return widest;
  endfunction

  // A node without a right partner passes its left one up. The right node
  // wins only when strictly smaller.
  logic [SPLIT:0][PATTERNS-1:0][7:0] low_metric;
  logic [SPLIT:0][PATTERNS-1:0][4:0] low_index;

  always_comb begin
    low_metric = '0;
    low_index = '0;
    for (int t = 0; t < PATTERNS; t++) begin
      low_metric[0][t] = valid[t] ? metric[t] : 8'd255;
      low_index[0][t] = 5'(t);
    end
    for (int l = 0; l < SPLIT; l++) begin
      for (int n = 0; n < nodes_at(l + 1); n++) begin
        low_metric[l+1][n] = low_metric[l][2*n];
        low_index[l+1][n] = low_index[l][2*n];
        if (2 * n + 1 < nodes_at(l) && low_metric[l][2*n+1] < low_metric[l][2*n]) begin
          low_metric[l+1][n] = low_metric[l][2*n+1];
          low_index[l+1][n] = low_index[l][2*n+1];
        end
      end
    end
  end

  logic [MID_NODES-1:0][7:0]       mid_metric_q;
  logic [MID_NODES-1:0][SPLIT-1:0] mid_offset_q;

  // Each node stores the metric bits its patterns can reach, one more for the
  // invalid code 255, and the offset within its patterns. The node number
  // gives the upper index bits.
  for (genvar n = 0; n < MID_NODES; n++) begin : g_mid
    localparam int FIRST = n << SPLIT;
    localparam int LAST = FIRST + (1 << SPLIT) - 1 < PATTERNS ? FIRST + (1 << SPLIT) - 1 : PATTERNS - 1;
    localparam int OFFSET_BITS = $clog2(LAST - FIRST + 1);
    localparam int REACH = widest_metric(FIRST, LAST);
    localparam int STORED = REACH < 8 ? REACH + 1 : 8;

    logic [STORED-1:0] stored;

    always_ff @(posedge stage_clk[18]) begin
      stored <= low_metric[SPLIT][n][STORED-1:0];
    end
    if (STORED < 8) begin : g_invalid
      assign mid_metric_q[n] = {{(8 - STORED){stored[STORED-1]}}, stored};
    end else begin : g_full
      assign mid_metric_q[n] = stored;
    end

    if (OFFSET_BITS > 0) begin : g_offset
      always_ff @(posedge stage_clk[18]) begin
        mid_offset_q[n][OFFSET_BITS-1:0] <= low_index[SPLIT][n][OFFSET_BITS-1:0];
      end
    end
    if (OFFSET_BITS < SPLIT) begin : g_offset_zero
      assign mid_offset_q[n][SPLIT-1:OFFSET_BITS] = '0;
    end
  end

  // Remaining levels
  logic [LEVELS-SPLIT:0][MID_NODES-1:0][7:0] high_metric;
  logic [LEVELS-SPLIT:0][MID_NODES-1:0][4:0] high_index;

  always_comb begin
    high_metric = '0;
    high_index = '0;
    high_metric[0] = mid_metric_q;
    for (int n = 0; n < MID_NODES; n++) begin
      high_index[0][n] = 5'((n << SPLIT) | int'(mid_offset_q[n]));
    end
    for (int l = 0; l < LEVELS - SPLIT; l++) begin
      for (int n = 0; n < nodes_at(SPLIT + l + 1); n++) begin
        high_metric[l+1][n] = high_metric[l][2*n];
        high_index[l+1][n] = high_index[l][2*n];
        if (2 * n + 1 < nodes_at(SPLIT + l) && high_metric[l][2*n+1] < high_metric[l][2*n]) begin
          high_metric[l+1][n] = high_metric[l][2*n+1];
          high_index[l+1][n] = high_index[l][2*n+1];
        end
      end
    end
  end

  always_ff @(posedge stage_clk[19]) begin
    best[LEVELS-1:0] <= high_index[LEVELS-SPLIT][0][LEVELS-1:0];
    best_metric <= high_metric[LEVELS-SPLIT][0];
  end

  if (LEVELS < 5) begin : g_best_zero
    assign best[4:LEVELS] = '0;
  end

endmodule
