// Output collector: puts payloads back in sequence order.
// A window of eight flop entries holds the numbers expect to expect+7 (expect
// is even). Payloads beyond it wait in two hold registers per parity and go
// to the reorder macro of their parity at address seq[8:1]. The read pointer
// reads a pair from both macros as soon as the pair lies in the window, and
// a read wins over a write unless that parity's hold registers are full.
// A complete pair at expect leaves for the pair FIFO, one pair per cycle.
module sdd_collector
  import sdd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             lane_valid,
  input  logic [1:0]             lane_near,
  input  logic [SEQ_BITS-1:0]    lane_seq [2],
  input  logic [PAYLOAD_BITS-1:0] lane_payload [2],
  input  logic [STATS_BITS-1:0]  lane_stats [2],

  output logic                   release_valid,
  output logic [2*PAYLOAD_BITS-1:0] release_payload,
  output logic [STATS_BITS-1:0]  release_stats [2],
  output logic [SEQ_BITS-1:0]    expect_seq
);

  // Assertion enable
  logic checks_on;

  sdd_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  localparam int WINDOW = 8;
  localparam int HOLD = 2;
  localparam int ITEM_BITS = PAYLOAD_BITS + STATS_BITS;

  logic [SEQ_BITS-1:0] expect_q;
  logic [WINDOW-1:0]   window_valid_q;
  logic [ITEM_BITS-1:0] window_item [WINDOW];

  logic                hold_valid_q [2][HOLD];
  logic                hold_near_q [2][HOLD];
  logic [SEQ_BITS-1:0] hold_seq [2][HOLD];
  logic [ITEM_BITS-1:0] hold_item [2][HOLD];

  logic [511:0]        memory_valid_q;
  logic [7:0]          read_pair_q;
  logic                pair_stored_q [2];
  logic                landing_q [2];
  logic [1:0]          landing_slot_q;
  logic [ITEM_BITS-1:0] ram_item [2];

  assign expect_seq = expect_q;

  // Range test against the window, written without a subtraction: the upper
  // six bits must equal those of base, or those of base plus eight
  function automatic logic in_window(input logic [SEQ_BITS-1:0] seq, input logic [SEQ_BITS-1:0] base);
    logic [5:0] base_high_next;
    base_high_next = base[8:3] + 6'd1;
    return (seq[8:3] == base[8:3] && seq[2:0] >= base[2:0])
           || (seq[8:3] == base_high_next && seq[2:0] < base[2:0]);
  endfunction

  logic [SEQ_BITS-1:0] expect_moved;

  assign expect_moved = expect_q + SEQ_BITS'(2);

  // Release of the pair at expect
  logic [2:0] even_slot;
  logic [2:0] odd_slot;

  assign even_slot = {expect_q[2:1], 1'b0};
  assign odd_slot = {expect_q[2:1], 1'b1};
  assign release_valid = window_valid_q[even_slot] && window_valid_q[odd_slot];
  assign release_payload = {window_item[odd_slot][PAYLOAD_BITS-1:0], window_item[even_slot][PAYLOAD_BITS-1:0]};
  assign release_stats[0] = window_item[even_slot][ITEM_BITS-1:PAYLOAD_BITS];
  assign release_stats[1] = window_item[odd_slot][ITEM_BITS-1:PAYLOAD_BITS];

  // Arrivals inside the window, or toward the hold registers
  logic [ITEM_BITS-1:0] lane_item [2];
  logic                 lane_direct [2];
  logic                 lane_park [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_item[l] = {lane_stats[l], lane_payload[l]};
    // The range test was made a cycle early against this cycle's expect.
    assign lane_direct[l] = lane_valid[l] && lane_near[l];
    assign lane_park[l] = lane_valid[l] && !lane_direct[l];
  end

  // Hold registers: those now inside the window move there, the others wait
  logic hold_direct [2][HOLD];
  logic hold_beyond [2][HOLD];
  logic [1:0] beyond_count [2];

  for (genvar p = 0; p < 2; p++) begin : g_hold_test
    for (genvar h = 0; h < HOLD; h++) begin : g_entry
      assign hold_direct[p][h] = hold_valid_q[p][h] && hold_near_q[p][h];
      assign hold_beyond[p][h] = hold_valid_q[p][h] && !hold_direct[p][h];
    end
    assign beyond_count[p] = 2'(hold_beyond[p][0]) + 2'(hold_beyond[p][1]);
  end

  // Read pointer and memory port arbitration
  logic       pair_in_window;
  logic       pair_stored [2];
  logic       read_blocked;
  logic       do_read;
  logic       skip_pair;
  logic       ram_read [2];
  logic       ram_write [2];
  logic       write_entry [2];
  logic [SEQ_BITS-1:0] write_seq [2];

  assign pair_in_window = (read_pair_q - expect_q[8:1]) < 8'(WINDOW / 2);
  assign pair_stored[0] = pair_stored_q[0];
  assign pair_stored[1] = pair_stored_q[1];
  assign read_blocked = (pair_stored[0] && beyond_count[0] == 2'(HOLD))
                        || (pair_stored[1] && beyond_count[1] == 2'(HOLD));
  assign do_read = pair_in_window && (pair_stored[0] || pair_stored[1]) && !read_blocked;
  assign skip_pair = pair_in_window && !pair_stored[0] && !pair_stored[1];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [7:0]           address;
    logic [127:0]         write_data;
    logic [127:0]         read_data;

    assign ram_read[p] = do_read && pair_stored[p];
    // Oldest waiting entry first
    assign write_entry[p] = !hold_beyond[p][0];
    assign ram_write[p] = (beyond_count[p] != 2'd0) && !ram_read[p];
    assign write_seq[p] = hold_seq[p][write_entry[p]];
    assign address = ram_read[p] ? read_pair_q : write_seq[p][8:1];
    assign write_data = {{(128 - ITEM_BITS){1'b0}}, hold_item[p][write_entry[p]]};

    sdd_ram_256x128 u_reorder (
      .clk   (clk),
      .ce    (ram_read[p] || ram_write[p]),
      .we    (ram_write[p]),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data)
    );

    assign ram_item[p] = read_data[ITEM_BITS-1:0];
  end

  // Memory valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (ram_read[p]) begin
          memory_valid_q[{read_pair_q, 1'(p)}] <= 1'b0;
        end
        if (ram_write[p]) begin
          memory_valid_q[write_seq[p]] <= 1'b1;
        end
      end
    end
  end

  // Valid bits of the pair that the pointer shows after this edge, looked up
  // a cycle early because the 256-way choice does not fit ahead of the ports
  logic       advance;
  logic [7:0] read_pair_ahead;

  assign advance = do_read || skip_pair;
  assign read_pair_ahead = read_pair_q + 8'd1;

  for (genvar p = 0; p < 2; p++) begin : g_stored
    logic [255:0] valid_ahead;
    logic         stored_ahead;
    logic         write_here;
    logic         write_ahead;

    // Rotated by one pair, so the lookup needs no incremented pointer
    for (genvar k = 0; k < 256; k++) begin : g_rotate
      assign valid_ahead[k] = memory_valid_q[2 * ((k + 1) % 256) + p];
    end

    assign stored_ahead = valid_ahead[read_pair_q];
    assign write_here = ram_write[p] && write_seq[p][8:1] == read_pair_q;
    assign write_ahead = ram_write[p] && write_seq[p][8:1] == read_pair_ahead;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_stored_q[p] <= 1'b0;
      end else if (advance) begin
        pair_stored_q[p] <= stored_ahead || write_ahead;
      end else begin
        pair_stored_q[p] <= pair_stored_q[p] || write_here;
      end
    end

    assert property (@(posedge clk) disable iff (!checks_on) pair_stored_q[p] == memory_valid_q[{read_pair_q, 1'(p)}]);
  end

  // Read pointer and landing data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pair_q <= '0;
      landing_q[0] <= 1'b0;
      landing_q[1] <= 1'b0;
      landing_slot_q <= '0;
    end else begin
      read_pair_q <= read_pair_q + 8'(advance);
      landing_q[0] <= ram_read[0];
      landing_q[1] <= ram_read[1];
      landing_slot_q <= read_pair_q[1:0];
    end
  end

  // Hold registers: keep the waiting ones in age order, then the arrival
  for (genvar p = 0; p < 2; p++) begin : g_hold
    logic                 keep [HOLD];
    logic                 arrive;
    logic [ITEM_BITS-1:0] arrive_item;
    logic [SEQ_BITS-1:0]  arrive_seq;
    logic                 next_valid [HOLD];
    logic                 next_from_hold [HOLD];
    logic                 next_index [HOLD];
    logic                 entry_load [HOLD];

    for (genvar h = 0; h < HOLD; h++) begin : g_keep
      assign keep[h] = hold_beyond[p][h] && !(ram_write[p] && write_entry[p] == 1'(h));
    end

    assign arrive = (lane_park[0] && lane_seq[0][0] == 1'(p)) || (lane_park[1] && lane_seq[1][0] == 1'(p));
    assign arrive_item = (lane_park[0] && lane_seq[0][0] == 1'(p)) ? lane_item[0] : lane_item[1];
    assign arrive_seq = (lane_park[0] && lane_seq[0][0] == 1'(p)) ? lane_seq[0] : lane_seq[1];

    // Window tests for the next cycle, made before the late choice of entry
    logic hold_near_next [HOLD];
    logic arrive_near_next;

    // Both outcomes of the release are tested, and the release chooses last.
    for (genvar h = 0; h < HOLD; h++) begin : g_near
      assign hold_near_next[h] = release_valid ? in_window(hold_seq[p][h], expect_moved)
                                               : in_window(hold_seq[p][h], expect_q);
    end
    assign arrive_near_next = release_valid ? in_window(arrive_seq, expect_moved) : in_window(arrive_seq, expect_q);

    always_comb begin
      next_valid[0] = keep[0] || keep[1] || arrive;
      next_from_hold[0] = keep[0] || keep[1];
      next_index[0] = !keep[0];
      next_valid[1] = (keep[0] && keep[1]) || ((keep[0] || keep[1]) && arrive);
      next_from_hold[1] = keep[0] && keep[1];
      next_index[1] = 1'b1;
    end

    for (genvar h = 0; h < HOLD; h++) begin : g_entry
      logic                entry_clk;
      logic [SEQ_BITS-1:0] next_seq;

      // Entry 1 can only move to entry 0, so a kept entry 0 stays in place.
      assign entry_load[h] = next_valid[h] && !(next_from_hold[h] && next_index[h] == 1'(h));

      sdd_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[h]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [SEQ_BITS-1:0]  seq_q;
      logic [ITEM_BITS-1:0] item_q;

      always_ff @(posedge entry_clk) begin
        seq_q <= next_seq;
        item_q <= next_from_hold[h] ? hold_item[p][next_index[h]] : arrive_item;
      end

      assign hold_seq[p][h] = seq_q;
      assign hold_item[p][h] = item_q;

      assign next_seq = next_from_hold[h] ? hold_seq[p][next_index[h]] : arrive_seq;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_valid_q[p][h] <= 1'b0;
          hold_near_q[p][h] <= 1'b0;
        end else begin
          hold_valid_q[p][h] <= next_valid[h];
          hold_near_q[p][h] <= next_from_hold[h] ? hold_near_next[next_index[h]] : arrive_near_next;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!checks_on) !(keep[0] && keep[1] && arrive));
  end

  // Window entries
  for (genvar w = 0; w < WINDOW; w++) begin : g_window
    localparam int PARITY = w % 2;
    logic                 from_lane [2];
    logic                 from_hold [HOLD];
    logic                 from_memory;
    logic                 write;
    logic [ITEM_BITS-1:0] item;
    logic                 entry_clk;
    logic                 released;

    for (genvar l = 0; l < 2; l++) begin : g_from_lane
      assign from_lane[l] = lane_direct[l] && lane_seq[l][2:0] == 3'(w);
    end
    for (genvar h = 0; h < HOLD; h++) begin : g_from_hold
      assign from_hold[h] = hold_direct[PARITY][h] && hold_seq[PARITY][h][2:0] == 3'(w);
    end
    assign from_memory = landing_q[PARITY] && landing_slot_q == 2'(w / 2);
    assign write = from_lane[0] || from_lane[1] || from_hold[0] || from_hold[1] || from_memory;
    assign released = release_valid && expect_q[2:1] == 2'(w / 2);

    always_comb begin
      if (from_lane[0]) begin
        item = lane_item[0];
      end else if (from_lane[1]) begin
        item = lane_item[1];
      end else if (from_hold[0]) begin
        item = hold_item[PARITY][0];
      end else if (from_hold[1]) begin
        item = hold_item[PARITY][1];
      end else begin
        item = ram_item[PARITY];
      end
    end

    sdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ITEM_BITS-1:0] item_q;

    always_ff @(posedge entry_clk) begin
      item_q <= item;
    end

    assign window_item[w] = item_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_valid_q[w] <= 1'b0;
      end else if (write) begin
        window_valid_q[w] <= 1'b1;
      end else if (released) begin
        window_valid_q[w] <= 1'b0;
      end
    end

    assert property (@(posedge clk) disable iff (!checks_on)
      $onehot0({from_lane[0], from_lane[1], from_hold[0], from_hold[1], from_memory}));
    assert property (@(posedge clk) disable iff (!checks_on) write |-> !window_valid_q[w]);
  end

  // Next expected number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_q <= '0;
    end else if (release_valid) begin
      expect_q <= expect_q + SEQ_BITS'(2);
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on)
    &lane_valid |-> lane_seq[0][0] != lane_seq[1][0]);

endmodule
