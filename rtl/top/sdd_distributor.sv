// Distributor: hands codewords to the admission slots two edges ahead.
// Slots come 2, 1, 1 per cycle (engines 0 and 1, then 2, then 3). The FIFO's
// two oldest entries come first, in sequence order, and ready staged words
// fill what the FIFO leaves. Two codewords handed at one edge must differ in
// the lowest sequence bit, so the collector never gets two payloads of one
// parity in a cycle. The output registers are the spine's first stage.
module sdd_distributor
  import sdd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [2:0]           fifo_count,
  input  logic [SEQ_BITS-1:0]  fifo_head_seq,
  input  logic [WORD_BITS-1:0] fifo_head_word,
  input  logic [SEQ_BITS-1:0]  fifo_next_seq,
  input  logic [WORD_BITS-1:0] fifo_next_word,
  input  logic                 fifo_head_parity,
  input  logic                 fifo_next_parity,

  input  logic                 staged_head_ready,
  input  logic                 staged_next_ready,
  input  logic [SEQ_BITS-1:0]  staged_head_seq,
  input  logic [WORD_BITS-1:0] staged_head_word,
  input  logic [SEQ_BITS-1:0]  staged_next_seq,
  input  logic [WORD_BITS-1:0] staged_next_word,

  output logic [1:0]           fifo_take,
  output logic [1:0]           staged_take,

  output logic [ENGINES-1:0]   spine_valid,
  output logic [SEQ_BITS-1:0]  spine_seq [ENGINES],
  output logic [WORD_BITS-1:0] spine_word [ENGINES]
);

  // Slot phase: the admission phase two edges ahead
  logic [1:0] slot_phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase_q <= 2'd2;
    end else begin
      slot_phase_q <= (slot_phase_q == 2'd2) ? 2'd0 : slot_phase_q + 2'd1;
    end
  end

  // Candidates in order
  logic                 fifo_one;
  logic                 fifo_two;
  logic                 first_valid;
  logic                 second_valid;
  logic [SEQ_BITS-1:0]  first_seq;
  logic [SEQ_BITS-1:0]  second_seq;
  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;

  assign fifo_one = fifo_count != 3'd0;
  assign fifo_two = fifo_count > 3'd1;

  assign first_valid = fifo_one || staged_head_ready;
  assign first_seq = fifo_one ? fifo_head_seq : staged_head_seq;
  assign first_word = fifo_one ? fifo_head_word : staged_head_word;

  always_comb begin
    if (fifo_two) begin
      second_valid = 1'b1;
      second_seq = fifo_next_seq;
      second_word = fifo_next_word;
    end else if (fifo_one) begin
      second_valid = staged_head_ready;
      second_seq = staged_head_seq;
      second_word = staged_head_word;
    end else begin
      second_valid = staged_head_ready && staged_next_ready;
      second_seq = staged_next_seq;
      second_word = staged_next_word;
    end
  end

  // Parity rule from flops: the FIFO's parities and the staged numbers are registered
  logic first_parity;
  logic second_parity;

  assign first_parity = fifo_one ? fifo_head_parity : staged_head_seq[0];
  assign second_parity = fifo_two ? fifo_next_parity : fifo_one ? staged_head_seq[0] : staged_next_seq[0];

  // Slots of this edge
  logic give_first;
  logic give_second;

  assign give_first = first_valid;
  assign give_second = (slot_phase_q == 2'd0) && second_valid && (second_parity != first_parity);

  // FIFO departures written without the staged inputs, which they never
  // depend on, to keep the FIFO's write enables off the staging paths.
  assign fifo_take = 2'(fifo_one)
                     + 2'((slot_phase_q == 2'd0) && fifo_two && (fifo_next_parity != fifo_head_parity));
  assign staged_take = 2'(give_first && !fifo_one) + 2'(give_second && !fifo_two);

  // Spine stage 1, one register per engine
  logic [ENGINES-1:0] load;

  assign load[0] = give_first && (slot_phase_q == 2'd0);
  assign load[1] = give_second;
  assign load[2] = give_first && (slot_phase_q == 2'd1);
  assign load[3] = give_first && (slot_phase_q == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= load;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_stage
    logic stage_clk;

    sdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [SEQ_BITS-1:0]  seq_q;
    logic [WORD_BITS-1:0] word_q;

    always_ff @(posedge stage_clk) begin
      seq_q <= (e == 1) ? second_seq : first_seq;
      word_q <= (e == 1) ? second_word : first_word;
    end

    assign spine_seq[e] = seq_q;
    assign spine_word[e] = word_q;
  end

endmodule
