// Input register, framing and sequence numbering.
// Two accepted beats give three codewords: the first beat's symbols 0 to 63,
// then its symbols 64 to 95 (held in the straddle register) with the second
// beat's 0 to 31, then the second beat's 32 to 95. Each codeword that is
// not dropped gets the next sequence number and goes to the FIFO, or to
// staging when the FIFO is full after this edge's departures. A codeword
// that meets the reorder limit starts a flush, which drops every codeword
// until the collector has caught up with the numbers given out.
module sdd_gearbox
  import sdd_pkg::*;
#(
  parameter int REORDER_LIMIT = 448
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 smp_valid,
  input  logic [BEAT_BITS-1:0] smp_data,

  input  logic [2:0]           fifo_free,
  input  logic                 staging_full,
  input  logic [SEQ_BITS-1:0]  expect_early,

  output logic                 fifo_write_first,
  output logic                 fifo_write_second,
  output logic [SEQ_BITS-1:0]  first_seq,
  output logic [SEQ_BITS-1:0]  second_seq,
  output logic [WORD_BITS-1:0] first_word,
  output logic [WORD_BITS-1:0] second_word,
  output logic                 stage_write,
  output logic [1:0]           drop_count
);

  // Assertion enable
  logic checks_on;

  sdd_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  logic                 beat_valid_q;
  logic [BEAT_BITS-1:0] beat_q;
  logic                 second_q;
  logic [255:0]         straddle_q;
  logic [SEQ_BITS-1:0]  next_seq_q;
  logic                 straddle_clk;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= smp_data;
  end

  // Straddle register
  sdd_clock_gate u_straddle_gate (
    .clk         (clk),
    .enable      (beat_valid_q && !second_q),
    .test_enable (scan_en),
    .gated_clk   (straddle_clk)
  );

  always_ff @(posedge straddle_clk) begin
    straddle_q <= beat_q[767:512];
  end

  // Codewords of the registered beat
  assign first_word = second_q ? {beat_q[255:0], straddle_q} : beat_q[511:0];
  assign second_word = beat_q[767:256];

  // Numbering, FIFO, staging or drop
  logic                accept_first;
  logic                accept_second;
  logic                second_to_fifo;
  logic [1:0]          framed;
  logic [1:0]          numbered;
  logic                room_first_q;
  logic                room_second_q;

  assign accept_first = beat_valid_q && room_first_q;
  assign accept_second = beat_valid_q && second_q && room_second_q;
  assign second_to_fifo = fifo_free >= 3'd2;

  assign fifo_write_first = accept_first;
  assign fifo_write_second = accept_second && second_to_fifo;
  assign stage_write = accept_second && !second_to_fifo && !staging_full;
  assign first_seq = next_seq_q;
  assign second_seq = next_seq_q + SEQ_BITS'(1);

  assign framed = !beat_valid_q ? 2'd0 : second_q ? 2'd2 : 2'd1;
  assign numbered = 2'(accept_first) + 2'(fifo_write_second) + 2'(stage_write);
  assign drop_count = framed - numbered;

  // Distance to the collector for the next cycle, one test for each count
  // of numbered codewords. expect_early reaches the west column one edge
  // before the distance is used.
  logic flush_q;
  logic limit_drop;
  logic room_first_for [4];
  logic room_second_for [4];
  logic flush_for [4];

  assign limit_drop = beat_valid_q && (!room_first_q || (second_q && !room_second_q));

  // The flush ends when every numbered payload has been released but a lone
  // even one waiting for its partner, so staging and the reorder memory are
  // empty by then.
  for (genvar k = 0; k < 4; k++) begin : g_room
    logic [SEQ_BITS-1:0] distance;

    assign distance = next_seq_q + SEQ_BITS'(k) - expect_early;
    assign flush_for[k] = (flush_q || limit_drop) && distance > SEQ_BITS'(1);
    assign room_first_for[k] = !flush_for[k] && distance < SEQ_BITS'(REORDER_LIMIT);
    assign room_second_for[k] = !flush_for[k] && distance < SEQ_BITS'(REORDER_LIMIT - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      next_seq_q <= '0;
      flush_q <= 1'b0;
      room_first_q <= 1'b1;
      room_second_q <= 1'b1;
    end else begin
      if (beat_valid_q) begin
        second_q <= !second_q;
      end
      next_seq_q <= next_seq_q + SEQ_BITS'(numbered);
      flush_q <= flush_for[numbered];
      room_first_q <= room_first_for[numbered];
      room_second_q <= room_second_for[numbered];
    end
  end

  // Numbers in flight never wrap
  assert property (@(posedge clk) disable iff (!checks_on)
    SEQ_BITS'(next_seq_q - expect_early) <= SEQ_BITS'(REORDER_LIMIT));

  // A full FIFO always has a departure, so the first codeword always fits.
  assert property (@(posedge clk) disable iff (!checks_on) accept_first |-> fifo_free != 3'd0);

  // FIFO bound of the admissible pattern: no run of nine accepted beats
  logic [3:0] run_q;
  logic       long_run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= '0;
      long_run_q <= 1'b0;
    end else begin
      run_q <= !smp_valid ? 4'd0 : (run_q == 4'd9) ? run_q : run_q + 4'd1;
      if (run_q == 4'd9) begin
        long_run_q <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on)
    !long_run_q && run_q != 4'd9 |-> 3'(fifo_write_first) + 3'(fifo_write_second) < fifo_free);

endmodule
