// Staging memory for codewords that find the FIFO full.
// Two banks of two 64x256 macros hold 128 channel words, the entry's bank
// being the low bit of its index, and the sequence numbers sit in flops.
// Both banks read ahead for the two oldest entries, and a read word stays
// on the macro's output until the bank's next access, so the distributor
// takes it from there. A write to a bank shows the old word of the written
// address on the output, which ends that readiness.
module sdd_staging
  import sdd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 write,
  input  logic [SEQ_BITS-1:0]  write_seq,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [1:0]           take,

  output logic                 full,
  output logic                 head_ready,
  output logic                 next_ready,
  output logic [SEQ_BITS-1:0]  head_seq,
  output logic [WORD_BITS-1:0] head_word,
  output logic [SEQ_BITS-1:0]  next_seq,
  output logic [WORD_BITS-1:0] next_word
);

  // Assertion enable
  logic checks_on;

  sdd_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  localparam int DEPTH = 128;

  logic [6:0]           write_ptr_q;
  logic [6:0]           read_ptr_q;
  logic [7:0]           count_q;
  logic [SEQ_BITS-1:0]  seq_table_q [DEPTH];
  logic [WORD_BITS-1:0] bank_word [2];

  // A bank is current when its output shows its oldest entry at or after the
  // read pointer. This bit stands in for comparing the entry on the output
  // with the pointer, which was too slow ahead of the distributor.
  logic                 current_q [2];
  logic [SEQ_BITS-1:0]  head_seq_q;
  logic [SEQ_BITS-1:0]  next_seq_q;

  assign full = count_q == 8'(DEPTH);

  // Readiness of the two oldest entries
  assign head_ready = (count_q != 8'd0) && current_q[read_ptr_q[0]];
  assign next_ready = (count_q > 8'd1) && current_q[!read_ptr_q[0]];
  assign head_seq = head_seq_q;
  assign next_seq = next_seq_q;
  assign head_word = bank_word[read_ptr_q[0]];
  assign next_word = bank_word[!read_ptr_q[0]];

  // Sequence table
  always_ff @(posedge clk) begin
    if (write) begin
      seq_table_q[write_ptr_q] <= write_seq;
    end
  end

  // Sequence numbers of the two oldest entries after this edge, chosen late by take
  logic [SEQ_BITS-1:0] ahead_seq [4];

  for (genvar j = 0; j < 4; j++) begin : g_ahead
    logic [SEQ_BITS-1:0] stored;

    if (j == 0) begin : g_head
      assign stored = head_seq_q;
    end else if (j == 1) begin : g_next
      assign stored = next_seq_q;
    end else begin : g_table
      // Rotated by j entries, so the lookup needs no incremented pointer
      logic [SEQ_BITS-1:0] rotated [DEPTH];

      for (genvar k = 0; k < DEPTH; k++) begin : g_rotate
        assign rotated[k] = seq_table_q[(k + j) % DEPTH];
      end

      assign stored = rotated[read_ptr_q];
    end
    // The write pointer is count_q entries past the read pointer.
    assign ahead_seq[j] = (write && count_q == 8'(j)) ? write_seq : stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seq_q <= '0;
      next_seq_q <= '0;
    end else begin
      head_seq_q <= ahead_seq[take];
      next_seq_q <= ahead_seq[take + 2'd1];
    end
  end

  // Read ahead after this edge's departures
  logic [6:0] read_ptr_next;
  logic [7:0] remaining;

  assign read_ptr_next = read_ptr_q + 7'(take);
  assign remaining = count_q - 8'(take);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       exists_for [4];
    logic       read_for [4];
    logic [5:0] address_for [4];
    logic       bank_read;
    logic       access;
    logic [5:0] address;
    logic       first_skip;

    assign bank_write = write && (write_ptr_q[0] == 1'(b));
    assign first_skip = read_ptr_q[0] != 1'(b);

    // The read decision for each number of departures, chosen late by take.
    // The output still shows the target when the oldest entry of this bank
    // was not among the departures.
    for (genvar k = 0; k < 3; k++) begin : g_take
      logic [6:0] base;
      logic       skip;
      logic [6:0] target;
      logic       shown;

      assign base = read_ptr_q + 7'(k);
      assign skip = base[0] != 1'(b);
      assign target = base + 7'(skip);
      assign address_for[k] = target[6:1];
      assign exists_for[k] = count_q > 8'(k) + 8'(skip);
      assign shown = current_q[b] && (k == 0 || (k == 1 && first_skip));
      assign read_for[k] = exists_for[k] && !shown;
    end

    // take never reaches 3
    assign exists_for[3] = 1'b0;
    assign read_for[3] = 1'b0;
    assign address_for[3] = address_for[2];

    assign bank_read = !bank_write && read_for[take];
    assign access = bank_write || bank_read;
    assign address = bank_write ? write_ptr_q[6:1] : address_for[take];

    sdd_ram_64x256 u_low (
      .clk   (clk),
      .ce    (access),
      .we    (bank_write),
      .addr  (address),
      .wdata (write_word[255:0]),
      .rdata (bank_word[b][255:0])
    );

    sdd_ram_64x256 u_high (
      .clk   (clk),
      .ce    (access),
      .we    (bank_write),
      .addr  (address),
      .wdata (write_word[511:256]),
      .rdata (bank_word[b][511:256])
    );

    // A write shows the old word of its address, and a missing target is
    // written to this bank before it can be read, so both end currency.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_q[b] <= 1'b0;
      end else begin
        current_q[b] <= !bank_write && exists_for[take];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 7'(write);
      read_ptr_q <= read_ptr_next;
      count_q <= remaining + 8'(write);
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on) !(write && full));
  assert property (@(posedge clk) disable iff (!checks_on) take != 2'd0 |-> head_ready);
  assert property (@(posedge clk) disable iff (!checks_on) take == 2'd2 |-> next_ready);

endmodule
