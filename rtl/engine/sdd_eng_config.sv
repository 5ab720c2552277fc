// Engine constants derived from the static configuration
//
// The configuration is registered at the pins, then turned into the terms of
// the recursion and the demapper, and last into the tables of single-symbol
// up to three-symbol maps that the recursion chains select from. Every rank
// loads each cycle, so a new configuration is in force five cycles after it
// reaches the pins.
module sdd_eng_config
  import sdd_eng_pkg::*;
(
  input  logic                  clk,
  input  sdd_pkg::cfg_t         cfg,
  output map_t [1:0]            forward_single,
  output map_t [1:0]            backward_single,
  output map_t [3:0]            forward_pair,
  output map_t [3:0]            backward_pair,
  output map_t [7:0]            forward_triple,
  output map_t [7:0]            backward_triple,
  output logic signed [3:0]     forward_start,
  output logic [3:0]            ind_thr,
  output logic signed [6:0]     quarter_limit [2],
  output logic signed [6:0]     half_limit [2],
  output logic [1:0]            ext_shift,
  output logic [2:0]            ext_default
);

  // Pin register
  sdd_pkg::cfg_t cfg_q;

  always_ff @(posedge clk) begin
    cfg_q <= cfg;
  end

  // Recursion and demapper terms
  logic signed [3:0] k;
  logic signed [3:0] lo_f;
  logic signed [3:0] hi_f;
  logic signed [3:0] lo_b;
  logic signed [3:0] hi_b;
  logic signed [3:0] dc [2];
  logic signed [4:0] entry_shift [2];
  logic signed [3:0] start;
  logic signed [5:0] thr_quarter;
  logic signed [5:0] thr_half;

  always_comb begin
    logic signed [3:0] t_nn;
    logic signed [3:0] t_nb;
    logic signed [3:0] t_bn;
    logic signed [3:0] t_bb;
    logic signed [3:0] rise_f;
    logic signed [3:0] rise_b;
    t_nn = 4'(cfg_q.t_nn);
    t_nb = 4'(cfg_q.t_nb);
    t_bn = 4'(cfg_q.t_bn);
    t_bb = 4'(cfg_q.t_bb);
    k = t_bb - t_nn;
    lo_f = t_bb - t_bn;
    rise_f = t_nb - t_nn;
    hi_f = (rise_f > lo_f) ? rise_f : lo_f;
    lo_b = t_bb - t_nb;
    rise_b = t_bn - t_nn;
    hi_b = (rise_b > lo_b) ? rise_b : lo_b;
    dc[0] = 4'(cfg_q.c_b0) - 4'(cfg_q.c_n0);
    dc[1] = 4'(cfg_q.c_b1) - 4'(cfg_q.c_n1);
    for (int e = 0; e < 2; e++) begin
      entry_shift[e] = 5'(k) + 5'(dc[e]);
    end
    thr_quarter = cfg_q.dm_thr_quarter;
    thr_half = cfg_q.dm_thr_half;
    start = clamp_state(6'(4'(cfg_q.c_init)) + 6'(k), lo_f, hi_f);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      forward_single[e] <= '{shift: entry_shift[e], low: lo_f, high: hi_f};
      backward_single[e] <= '{shift: entry_shift[e], low: lo_b, high: hi_b};
      quarter_limit[e] <= 7'(thr_quarter) - 7'(dc[e]);
      half_limit[e] <= 7'(thr_half) - 7'(dc[e]);
    end
    forward_start <= start;
    ind_thr <= cfg_q.ind_thr;
    ext_shift <= cfg_q.ext_shift;
    ext_default <= cfg_q.ext_default;
  end

  // Two-symbol maps, index {second indicator, first indicator}
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      forward_pair[pair] <= compose(forward_single[pair%2], forward_single[pair/2]);
      backward_pair[pair] <= compose(backward_single[pair%2], backward_single[pair/2]);
    end
  end

  // Three-symbol maps, index {third, second, first indicator}
  always_ff @(posedge clk) begin
    for (int triple = 0; triple < 8; triple++) begin
      forward_triple[triple] <= compose(forward_pair[triple%4], forward_single[triple/4]);
      backward_triple[triple] <= compose(backward_pair[triple%4], backward_single[triple/4]);
    end
  end

endmodule
