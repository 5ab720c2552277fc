// Shared sizes and the engine configuration
package sdd_pkg;

  localparam int NUM_TEST_PATTERNS = 8;

  localparam int SYMBOLS = 64;
  localparam int BITS = 128;
  localparam int PAYLOAD_BITS = 120;
  localparam int STATS_BITS = 4;
  localparam int SEQ_BITS = 9;
  localparam int WORD_BITS = 512;
  localparam int BEAT_BITS = 768;
  localparam int ENGINES = 4;

  // Pass timing at the macro edges
  localparam int PASS_SPACING = 26;
  localparam int PASS_DEPTH = 25;

  // Scan chains
  localparam int ENGINE_SCAN_CHAINS = 8;
  localparam int TOP_CLK_SCAN_CHAINS = 4;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = ENGINES * ENGINE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;

  typedef struct packed {
    logic [2:0] t_nn;
    logic [2:0] t_nb;
    logic [2:0] t_bn;
    logic [2:0] t_bb;
    logic [2:0] c_n0;
    logic [2:0] c_n1;
    logic [2:0] c_b0;
    logic [2:0] c_b1;
    logic [2:0] c_init;
    logic [3:0] ind_thr;
    logic signed [5:0] dm_thr_half;
    logic signed [5:0] dm_thr_quarter;
    logic [1:0] ext_shift;
    logic [2:0] ext_default;
  } cfg_t;

  localparam int CFG_BITS = $bits(cfg_t);

  localparam cfg_t CFG_DEFAULT = '{
    t_nn: 3'd0, t_nb: 3'd5, t_bn: 3'd3, t_bb: 3'd1,
    c_n0: 3'd0, c_n1: 3'd4, c_b0: 3'd2, c_b1: 3'd0,
    c_init: 3'd5,
    ind_thr: 4'd4,
    dm_thr_half: 6'sd0,
    dm_thr_quarter: -6'sd6,
    ext_shift: 2'd1,
    ext_default: 3'd6
  };

endpackage
