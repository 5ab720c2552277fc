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

  localparam int DEPTH = 128;

  logic [6:0]          write_ptr_q;
  logic [6:0]          read_ptr_q;
  logic [7:0]          count_q;
  logic [SEQ_BITS-1:0] seq_table_q [DEPTH];
  logic                port_ready_q [2];
  logic [6:0]          port_entry_q [2];
  logic [WORD_BITS-1:0] bank_word [2];

  assign full = count_q == 8'(DEPTH);

  // Readiness of the two oldest entries
  logic [6:0] next_ptr;

  assign next_ptr = read_ptr_q + 7'd1;
  assign head_ready = (count_q != 8'd0) && port_ready_q[read_ptr_q[0]]
                      && (port_entry_q[read_ptr_q[0]] == read_ptr_q);
  assign next_ready = (count_q > 8'd1) && port_ready_q[next_ptr[0]]
                      && (port_entry_q[next_ptr[0]] == next_ptr);
  assign head_seq = seq_table_q[read_ptr_q];
  assign next_seq = seq_table_q[next_ptr];
  assign head_word = bank_word[read_ptr_q[0]];
  assign next_word = bank_word[next_ptr[0]];

  // Sequence table
  always_ff @(posedge clk) begin
    if (write) begin
      seq_table_q[write_ptr_q] <= write_seq;
    end
  end

  // Read ahead after this edge's departures
  logic [6:0] read_ptr_next;
  logic [7:0] remaining;

  assign read_ptr_next = read_ptr_q + 7'(take);
  assign remaining = count_q - 8'(take);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       read_for [4];
    logic [5:0] address_for [4];
    logic [6:0] target_for [4];
    logic       bank_read;
    logic [6:0] target;
    logic       access;
    logic [5:0] address;

    assign bank_write = write && (write_ptr_q[0] == 1'(b));

    // The read decision for each number of departures, chosen late by take
    for (genvar k = 0; k < 3; k++) begin : g_take
      logic [6:0] base;
      logic       skip;

      assign base = read_ptr_q + 7'(k);
      assign skip = base[0] != 1'(b);
      assign target_for[k] = base + 7'(skip);
      assign address_for[k] = target_for[k][6:1];
      assign read_for[k] = (count_q > 8'(k) + 8'(skip))
                           && !(port_ready_q[b] && port_entry_q[b] == target_for[k]);
    end

    // take never reaches 3
    assign read_for[3] = 1'b0;
    assign target_for[3] = target_for[2];
    assign address_for[3] = address_for[2];

    assign bank_read = !bank_write && read_for[take];
    assign target = target_for[take];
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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ready_q[b] <= 1'b0;
        port_entry_q[b] <= '0;
      end else if (bank_write) begin
        port_ready_q[b] <= 1'b0;
      end else if (bank_read) begin
        port_ready_q[b] <= 1'b1;
        port_entry_q[b] <= target;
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

  assert property (@(posedge clk) disable iff (!rst_n) !(write && full));
  assert property (@(posedge clk) disable iff (!rst_n) take != 2'd0 |-> head_ready);
  assert property (@(posedge clk) disable iff (!rst_n) take == 2'd2 |-> next_ready);

endmodule
