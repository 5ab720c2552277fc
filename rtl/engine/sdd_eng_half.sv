// Front half of a pass for 32 symbols, from the channel word to the bit LLRs
//
// The west instance takes symbols 0 to 31 and the east one 32 to 63. Each
// holds its part of the input register, selects the channel word and the a
// priori LLRs (zero in pass 1), re-estimates the indicators, runs both
// recursion chains over its symbols and demaps. The two halves exchange only
// the state at their border, one value per direction. Rank k captures at edge
// k of the pass, behind a clock gate that opens for valid passes.
module sdd_eng_half
  import sdd_eng_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  admit,
  input  logic [9:0]            live,
  input  logic                  first_pass_0,
  input  logic                  bank_0,
  input  logic                  first_pass_1,
  input  logic [255:0]          in_data,
  output logic [255:0]          input_word,
  input  logic [1:0][255:0]     chan_rdata,
  input  logic [1:0][255:0]     ext_rdata,
  input  map_t [1:0]            forward_single,
  input  map_t [1:0]            backward_single,
  input  map_t [3:0]            forward_pair,
  input  map_t [3:0]            backward_pair,
  input  map_t [7:0]            forward_triple,
  input  map_t [7:0]            backward_triple,
  input  logic [3:0]            ind_thr,
  input  logic signed [6:0]     quarter_limit [2],
  input  logic signed [6:0]     half_limit [2],
  input  logic signed [3:0]     forward_entry,
  input  logic signed [3:0]     backward_entry,
  output logic signed [3:0]     forward_exit,
  output logic signed [3:0]     backward_exit,
  output logic [383:0]          llr
);

  localparam int N = 32;

  // Clock gates
  logic       input_clk;
  logic [10:1] rank_clk;

  sdd_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  for (genvar k = 1; k <= 10; k++) begin : g_rank_gate
    sdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (live[k-1]),
      .test_enable (scan_en),
      .gated_clk   (rank_clk[k])
    );
  end

  // Local copy of the thresholds, for the fan-out
  logic [3:0]        ind_thr_q;
  logic signed [6:0] quarter_limit_q [2];
  logic signed [6:0] half_limit_q [2];

  always_ff @(posedge clk) begin
    ind_thr_q <= ind_thr;
    quarter_limit_q <= quarter_limit;
    half_limit_q <= half_limit;
  end

  // Input register (edge 0 of pass 1)
  always_ff @(posedge input_clk) begin
    input_word <= in_data;
  end

  // Channel word and a priori LLRs (rank 1)
  logic [255:0] channel1;
  logic [255:0] apriori1;

  always_ff @(posedge rank_clk[1]) begin
    channel1 <= first_pass_0 ? input_word : chan_rdata[bank_0];
    apriori1 <= first_pass_0 ? '0 : ext_rdata[bank_0];
  end

  // Indicators (rank 2)
  logic [N-1:0] indicator_now;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      logic signed [6:0] y;
      logic signed [3:0] x [2];
      logic        [3:0] magnitude [2];
      logic              channel_negative [2];
      logic              disagree [2];
      y = channel1[8*j+:7];
      x[0] = apriori1[8*j+:4];
      x[1] = apriori1[8*j+4+:4];
      channel_negative[0] = (y > 7'sd0);
      channel_negative[1] = (y > -7'sd32) && (y < 7'sd32);
      for (int b = 0; b < 2; b++) begin
        magnitude[b] = x[b][3] ? 4'(-x[b]) : 4'(x[b]);
        disagree[b] = (x[b][3] != channel_negative[b]) && (magnitude[b] >= ind_thr_q);
      end
      indicator_now[j] = first_pass_1 ? channel1[8*j+7] : (disagree[0] | disagree[1]);
    end
  end

  // Sample, a priori and indicator lines, index = capturing edge
  logic [8:2][N-1:0][6:0] sample_d;
  logic [9:2][255:0]      apriori_d;
  logic [7:2][N-1:0]      indicator_d;

  for (genvar k = 2; k <= 9; k++) begin : g_line
    logic [N-1:0][6:0] sample;
    logic [255:0]      apriori;
    logic [N-1:0]      indicator;

    if (k == 2) begin : g_first
      always_ff @(posedge rank_clk[2]) begin
        for (int j = 0; j < N; j++) begin
          sample[j] <= channel1[8*j+:7];
        end
        apriori <= apriori1;
        indicator <= indicator_now;
      end
    end else begin : g_next
      always_ff @(posedge rank_clk[k]) begin
        apriori <= g_line[k-1].apriori;
      end
      if (k <= 8) begin : g_sample
        always_ff @(posedge rank_clk[k]) begin
          sample <= g_line[k-1].sample;
        end
      end
      if (k <= 7) begin : g_indicator
        always_ff @(posedge rank_clk[k]) begin
          indicator <= g_line[k-1].indicator;
        end
      end
    end

    assign apriori_d[k] = apriori;
    if (k <= 8) begin : g_sample_tap
      assign sample_d[k] = sample;
    end
    if (k <= 7) begin : g_indicator_tap
      assign indicator_d[k] = indicator;
    end
  end

  // Recursion chains (ranks 3 to 7): forward in symbol order, backward reversed
  logic [N-1:0]      reversed [2];
  logic signed [3:0] forward_state [N];
  logic signed [3:0] backward_state [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      reversed[0][i] = indicator_d[2][N-1-i];
      reversed[1][i] = indicator_d[6][N-1-i];
    end
  end

  sdd_eng_chain u_forward (
    .clk          (clk),
    .rank_clk     (rank_clk[7:3]),
    .indicator    (indicator_d[2]),
    .indicator_d6 (indicator_d[6]),
    .single       (forward_single),
    .pair         (forward_pair),
    .triple       (forward_triple),
    .entry_state  (forward_entry),
    .exit_state   (forward_exit),
    .state        (forward_state)
  );

  sdd_eng_chain u_backward (
    .clk          (clk),
    .rank_clk     (rank_clk[7:3]),
    .indicator    (reversed[0]),
    .indicator_d6 (reversed[1]),
    .single       (backward_single),
    .pair         (backward_pair),
    .triple       (backward_triple),
    .entry_state  (backward_entry),
    .exit_state   (backward_exit),
    .state        (backward_state)
  );

  // Posterior class (rank 8): 0 keeps the channel LLR at a quarter, 1 and 2
  // scale it down further. The burst emission term is folded into the limits.
  logic [N-1:0][1:0] scale_class;
  logic [N-1:0][1:0] scale_class_q;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      logic signed [6:0] sum;
      logic              e;
      e = indicator_d[7][j];
      sum = 7'(forward_state[j]) + 7'(backward_state[N-1-j]);
      if (sum < quarter_limit_q[e]) begin
        scale_class[j] = 2'd2;
      end else if (sum < half_limit_q[e]) begin
        scale_class[j] = 2'd1;
      end else begin
        scale_class[j] = 2'd0;
      end
    end
  end

  always_ff @(posedge rank_clk[8]) begin
    scale_class_q <= scale_class;
  end

  // Scaled channel LLRs (rank 9)
  logic [N-1:0][5:0] scaled_msb_q;
  logic [N-1:0][4:0] scaled_lsb_q;

  always_ff @(posedge rank_clk[9]) begin
    for (int j = 0; j < N; j++) begin
      logic signed [6:0] y;
      logic signed [7:0] msb;
      logic signed [7:0] lsb;
      logic        [2:0] shift;
      y = sample_d[8][j];
      msb = -8'(y);
      lsb = (y[6] ? -8'(y) : 8'(y)) - 8'sd32;
      shift = 3'd2 + 3'(scale_class_q[j]);
      msb = msb >>> shift;
      lsb = lsb >>> shift;
      scaled_msb_q[j] <= msb[5:0];
      scaled_lsb_q[j] <= lsb[4:0];
    end
  end

  // Bit LLRs (rank 10). The sum stays within -24..23, so the clamp to 31 of
  // the demapper never acts and is left out.
  always_ff @(posedge rank_clk[10]) begin
    for (int j = 0; j < N; j++) begin
      logic signed [5:0] msb;
      logic signed [4:0] lsb;
      logic signed [3:0] x0;
      logic signed [3:0] x1;
      msb = scaled_msb_q[j];
      lsb = scaled_lsb_q[j];
      x0 = apriori_d[9][8*j+:4];
      x1 = apriori_d[9][8*j+4+:4];
      llr[12*j+:6] <= msb + 6'(x0);
      llr[12*j+6+:6] <= 6'(lsb) + 6'(x1);
    end
  end

endmodule
