// Lizardite-SDD top level: input side, spine, four engines, output side and registers.
module sdd_top
  import sdd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      smp_valid,
  input  logic [BEAT_BITS-1:0]      smp_data,
  output logic                      pay_valid,
  output logic [2*PAYLOAD_BITS-1:0] pay_data,
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      rp_req,
  input  logic                      rp_we,
  input  logic [15:0]               rp_addr,
  input  logic [31:0]               rp_wdata,
  output logic                      rp_ack,
  output logic [31:0]               rp_rdata,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int TOP_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;
  localparam int ENGINE_CHAINS = ENGINES * ENGINE_SCAN_CHAINS;

  // Resets: one copy for the top, one per engine, all of equal timing
  logic [ENGINES:0] main_rst_n;
  logic             top_rst_n;
  logic             reg_domain_rst_n;

  sdd_reset_sync #(
    .COPIES (ENGINES + 1)
  ) u_reset_sync_main (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (main_rst_n)
  );

  sdd_reset_sync #(
    .COPIES (1)
  ) u_reset_sync_reg (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (reg_domain_rst_n)
  );

  assign top_rst_n = main_rst_n[ENGINES];

  // Input side
  logic [SEQ_BITS-1:0]  expect_seq;
  logic [SEQ_BITS-1:0]  expect_early;
  logic [2:0]           fifo_count;
  logic [2:0]           fifo_free;
  logic                 staging_full;
  logic                 fifo_write_first;
  logic                 fifo_write_second;
  logic [SEQ_BITS-1:0]  first_seq;
  logic [SEQ_BITS-1:0]  second_seq;
  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;
  logic                 stage_write;
  logic [1:0]           drop_count;
  logic [1:0]           fifo_take;
  logic [1:0]           staged_take;
  logic [SEQ_BITS-1:0]  fifo_head_seq;
  logic [WORD_BITS-1:0] fifo_head_word;
  logic [SEQ_BITS-1:0]  fifo_next_seq;
  logic [WORD_BITS-1:0] fifo_next_word;
  logic                 fifo_head_parity;
  logic                 fifo_next_parity;
  logic                 staged_head_ready;
  logic                 staged_next_ready;
  logic [SEQ_BITS-1:0]  staged_head_seq;
  logic [WORD_BITS-1:0] staged_head_word;
  logic [SEQ_BITS-1:0]  staged_next_seq;
  logic [WORD_BITS-1:0] staged_next_word;

  sdd_gearbox u_gearbox (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .fifo_free         (fifo_free),
    .staging_full      (staging_full),
    .expect_early      (expect_early),
    .fifo_write_first  (fifo_write_first),
    .fifo_write_second (fifo_write_second),
    .first_seq         (first_seq),
    .second_seq        (second_seq),
    .first_word        (first_word),
    .second_word       (second_word),
    .stage_write       (stage_write),
    .drop_count        (drop_count)
  );

  sdd_fifo u_fifo (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .write_first  (fifo_write_first),
    .write_second (fifo_write_second),
    .first_seq    (first_seq),
    .second_seq   (second_seq),
    .first_word   (first_word),
    .second_word  (second_word),
    .take         (fifo_take),
    .count        (fifo_count),
    .free         (fifo_free),
    .head_seq     (fifo_head_seq),
    .head_word    (fifo_head_word),
    .next_seq     (fifo_next_seq),
    .next_word    (fifo_next_word),
    .head_parity  (fifo_head_parity),
    .next_parity  (fifo_next_parity)
  );

  sdd_staging u_staging (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .write      (stage_write),
    .write_seq  (second_seq),
    .write_word (second_word),
    .take       (staged_take),
    .full       (staging_full),
    .head_ready (staged_head_ready),
    .next_ready (staged_next_ready),
    .head_seq   (staged_head_seq),
    .head_word  (staged_head_word),
    .next_seq   (staged_next_seq),
    .next_word  (staged_next_word)
  );

  // Spine stage 1 is the distributor's output register
  logic [ENGINES-1:0]   spine1_valid;
  logic [SEQ_BITS-1:0]  spine1_seq [ENGINES];
  logic [WORD_BITS-1:0] spine1_word [ENGINES];

  sdd_distributor u_distributor (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .fifo_count        (fifo_count),
    .fifo_head_seq     (fifo_head_seq),
    .fifo_head_word    (fifo_head_word),
    .fifo_next_seq     (fifo_next_seq),
    .fifo_next_word    (fifo_next_word),
    .fifo_head_parity  (fifo_head_parity),
    .fifo_next_parity  (fifo_next_parity),
    .staged_head_ready (staged_head_ready),
    .staged_next_ready (staged_next_ready),
    .staged_head_seq   (staged_head_seq),
    .staged_head_word  (staged_head_word),
    .staged_next_seq   (staged_next_seq),
    .staged_next_word  (staged_next_word),
    .fifo_take         (fifo_take),
    .staged_take       (staged_take),
    .spine_valid       (spine1_valid),
    .spine_seq         (spine1_seq),
    .spine_word        (spine1_word)
  );

  sdd_pipe #(
    .WIDTH  (SEQ_BITS),
    .STAGES (1)
  ) u_expect_pipe (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .data_in  (expect_seq),
    .data_out (expect_early)
  );

  // Configuration and registers
  cfg_t        register_cfg;
  cfg_t        cfg;
  logic        update_toggle;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot [5];

  sdd_regs u_regs (
    .reg_clk              (reg_clk),
    .rst_n                (reg_domain_rst_n),
    .rp_req               (rp_req),
    .rp_we                (rp_we),
    .rp_addr              (rp_addr),
    .rp_wdata             (rp_wdata),
    .rp_ack               (rp_ack),
    .rp_rdata             (rp_rdata),
    .cfg                  (register_cfg),
    .update_toggle        (update_toggle),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .main_rst_n           (top_rst_n)
  );

  sdd_config_sync u_config (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .update_toggle (update_toggle),
    .register_cfg  (register_cfg),
    .cfg           (cfg)
  );

  // Spine stage 2, engines and return stage 1
  logic [ENGINES-1:0]      return_valid;
  logic [SEQ_BITS-1:0]     return_seq [ENGINES];
  logic [PAYLOAD_BITS-1:0] return_payload [ENGINES];
  logic [STATS_BITS-1:0]   return_stats [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic                      in_valid;
    logic [SEQ_BITS-1:0]       in_seq;
    logic [WORD_BITS-1:0]      in_data;
    logic                      out_valid;
    logic [SEQ_BITS-1:0]       out_seq;
    logic [PAYLOAD_BITS-1:0]   out_payload;
    logic [STATS_BITS-1:0]     out_stats;
    logic [SEQ_BITS+WORD_BITS-1:0] forward;
    logic [SEQ_BITS+PAYLOAD_BITS+STATS_BITS-1:0] backward;

    sdd_spine_stage #(
      .WIDTH (SEQ_BITS + WORD_BITS)
    ) u_spine_in (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .valid_in  (spine1_valid[e]),
      .data_in   ({spine1_seq[e], spine1_word[e]}),
      .valid_out (in_valid),
      .data_out  (forward)
    );

    assign in_seq = forward[SEQ_BITS+WORD_BITS-1:WORD_BITS];
    assign in_data = forward[WORD_BITS-1:0];

    sdd_spine_stage #(
      .WIDTH (SEQ_BITS + PAYLOAD_BITS + STATS_BITS)
    ) u_spine_out (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .valid_in  (out_valid),
      .data_in   ({out_seq, out_stats, out_payload}),
      .valid_out (return_valid[e]),
      .data_out  (backward)
    );

    assign return_seq[e] = backward[SEQ_BITS+PAYLOAD_BITS+STATS_BITS-1 -: SEQ_BITS];
    assign return_stats[e] = backward[PAYLOAD_BITS +: STATS_BITS];
    assign return_payload[e] = backward[PAYLOAD_BITS-1:0];
  end

  sdd_engine u_engine0 (
    .clk         (clk),
    .rst_n       (main_rst_n[0]),
    .eng_phase   (2'd0),
    .in_valid    (g_engine[0].in_valid),
    .in_seq      (g_engine[0].in_seq),
    .in_data     (g_engine[0].in_data),
    .out_valid   (g_engine[0].out_valid),
    .out_seq     (g_engine[0].out_seq),
    .out_payload (g_engine[0].out_payload),
    .out_stats   (g_engine[0].out_stats),
    .cfg         (cfg),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  sdd_engine u_engine1 (
    .clk         (clk),
    .rst_n       (main_rst_n[1]),
    .eng_phase   (2'd0),
    .in_valid    (g_engine[1].in_valid),
    .in_seq      (g_engine[1].in_seq),
    .in_data     (g_engine[1].in_data),
    .out_valid   (g_engine[1].out_valid),
    .out_seq     (g_engine[1].out_seq),
    .out_payload (g_engine[1].out_payload),
    .out_stats   (g_engine[1].out_stats),
    .cfg         (cfg),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  sdd_engine u_engine2 (
    .clk         (clk),
    .rst_n       (main_rst_n[2]),
    .eng_phase   (2'd1),
    .in_valid    (g_engine[2].in_valid),
    .in_seq      (g_engine[2].in_seq),
    .in_data     (g_engine[2].in_data),
    .out_valid   (g_engine[2].out_valid),
    .out_seq     (g_engine[2].out_seq),
    .out_payload (g_engine[2].out_payload),
    .out_stats   (g_engine[2].out_stats),
    .cfg         (cfg),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  sdd_engine u_engine3 (
    .clk         (clk),
    .rst_n       (main_rst_n[3]),
    .eng_phase   (2'd2),
    .in_valid    (g_engine[3].in_valid),
    .in_seq      (g_engine[3].in_seq),
    .in_data     (g_engine[3].in_data),
    .out_valid   (g_engine[3].out_valid),
    .out_seq     (g_engine[3].out_seq),
    .out_payload (g_engine[3].out_payload),
    .out_stats   (g_engine[3].out_stats),
    .cfg         (cfg),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // Return stage 2 and output side
  logic [1:0]              lane_valid;
  logic [1:0]              lane_near;
  logic [SEQ_BITS-1:0]     lane_seq [2];
  logic [PAYLOAD_BITS-1:0] lane_payload [2];
  logic [STATS_BITS-1:0]   lane_stats [2];
  logic                    release_valid;
  logic [2*PAYLOAD_BITS-1:0] release_payload;
  logic [STATS_BITS-1:0]   release_stats [2];

  sdd_return_lanes u_return (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .in_valid     (return_valid),
    .in_seq       (return_seq),
    .in_payload   (return_payload),
    .in_stats     (return_stats),
    .expect_seq    (expect_seq),
    .release_valid (release_valid),
    .lane_valid   (lane_valid),
    .lane_near    (lane_near),
    .lane_seq     (lane_seq),
    .lane_payload (lane_payload),
    .lane_stats   (lane_stats)
  );

  sdd_collector u_collector (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_near       (lane_near),
    .lane_seq        (lane_seq),
    .lane_payload    (lane_payload),
    .lane_stats      (lane_stats),
    .release_valid   (release_valid),
    .release_payload (release_payload),
    .release_stats   (release_stats),
    .expect_seq      (expect_seq)
  );

  sdd_pair_fifo u_pair_fifo (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .write      (release_valid),
    .write_pair (release_payload),
    .pay_valid  (pay_valid),
    .pay_data   (pay_data)
  );

  sdd_counters u_counters (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .release_valid        (release_valid),
    .release_stats        (release_stats),
    .drop_count           (drop_count),
    .stage_write          (stage_write),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot)
  );

  // Top-level chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:ENGINE_CHAINS] = '0;

endmodule
