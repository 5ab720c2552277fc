// Four-entry in-order codeword FIFO in flops
module sdd_fifo
  import sdd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 write_first,
  input  logic                 write_second,
  input  logic [SEQ_BITS-1:0]  first_seq,
  input  logic [SEQ_BITS-1:0]  second_seq,
  input  logic [WORD_BITS-1:0] first_word,
  input  logic [WORD_BITS-1:0] second_word,
  input  logic [1:0]           take,

  output logic [2:0]           count,
  output logic [2:0]           free,
  output logic [SEQ_BITS-1:0]  head_seq,
  output logic [WORD_BITS-1:0] head_word,
  output logic [SEQ_BITS-1:0]  next_seq,
  output logic [WORD_BITS-1:0] next_word,
  output logic                 head_parity,
  output logic                 next_parity
);

  // Assertion enable
  logic checks_on;

  sdd_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  localparam int DEPTH = 4;

  logic [1:0]           head_q;
  logic [2:0]           count_q;
  logic [SEQ_BITS-1:0]  entry_seq [DEPTH];
  logic [WORD_BITS-1:0] entry_word [DEPTH];
  logic [1:0]           tail;

  assign tail = head_q + count_q[1:0];
  assign count = count_q;
  assign free = 3'(DEPTH) - count_q + 3'(take);

  // Entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic select_first;
    logic select_second;
    logic entry_clk;

    assign select_first = write_first && (tail == 2'(k));
    assign select_second = write_second && (tail + 2'd1 == 2'(k));

    sdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (select_first || select_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [SEQ_BITS-1:0]  entry_seq_q;
    logic [WORD_BITS-1:0] entry_word_q;

    always_ff @(posedge entry_clk) begin
      entry_seq_q <= select_first ? first_seq : second_seq;
      entry_word_q <= select_first ? first_word : second_word;
    end

    assign entry_seq[k] = entry_seq_q;
    assign entry_word[k] = entry_word_q;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + take;
      count_q <= count_q - 3'(take) + 3'(write_first) + 3'(write_second);
    end
  end

  // Lowest sequence bits of the two oldest entries after this edge, kept in
  // flops so that the distributor's parity rule does not wait for the entry
  // multiplexers
  logic head_parity_q;
  logic next_parity_q;
  logic parity_for [4];

  for (genvar j = 0; j < 4; j++) begin : g_parity
    logic stored;

    if (j == 0) begin : g_head
      assign stored = head_parity_q;
    end else if (j == 1) begin : g_next
      assign stored = next_parity_q;
    end else begin : g_entry
      assign stored = entry_seq[head_q + 2'(j)][0];
    end

    always_comb begin
      if (write_first && count_q == 3'(j)) begin
        parity_for[j] = first_seq[0];
      end else if (write_second && count_q + 3'd1 == 3'(j)) begin
        parity_for[j] = second_seq[0];
      end else begin
        parity_for[j] = stored;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_parity_q <= 1'b0;
      next_parity_q <= 1'b0;
    end else begin
      head_parity_q <= parity_for[take];
      next_parity_q <= parity_for[take + 2'd1];
    end
  end

  assign head_parity = head_parity_q;
  assign next_parity = next_parity_q;

  assign head_seq = entry_seq[head_q];
  assign head_word = entry_word[head_q];
  assign next_seq = entry_seq[head_q + 2'd1];
  assign next_word = entry_word[head_q + 2'd1];

  assert property (@(posedge clk) disable iff (!checks_on) 3'(take) <= count_q);
  assert property (@(posedge clk) disable iff (!checks_on) count_q != 3'd0 |-> head_parity_q == head_seq[0]);
  assert property (@(posedge clk) disable iff (!checks_on) count_q > 3'd1 |-> next_parity_q == next_seq[0]);
  assert property (@(posedge clk) disable iff (!checks_on)
    count_q - 3'(take) + 3'(write_first) + 3'(write_second) <= 3'(DEPTH));

endmodule
