// Decode engine, one pass started per cycle
//
// A codeword admitted at edge A runs pass 1 from A, pass 2 from A + 26 and
// pass 3 from A + 52. Pass 1 takes the channel word from the pins and stores
// it, passes 2 and 3 read it back with the extrinsic LLRs that the pass before
// wrote at its edge 25. Slot n of the admission sequence owns word n[6:1] of
// bank n[0] in both memories. The west half of the datapath holds symbols 0
// to 31 and the east half 32 to 63, and the list decoder follows them.
module sdd_engine
  import sdd_eng_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    eng_phase,
  input  logic          in_valid,
  input  logic [8:0]    in_seq,
  input  logic [511:0]  in_data,
  output logic          out_valid,
  output logic [8:0]    out_seq,
  output logic [119:0]  out_payload,
  output logic [3:0]    out_stats,
  input  sdd_pkg::cfg_t cfg,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Assertion enable
  logic checks_on;

  sdd_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Control
  logic        admit;
  logic [25:0] live;
  logic        first_pass_0;
  logic        first_pass_1;
  logic        bank_0;
  logic        chan_write_next;
  logic [6:0]  chan_write_slot_next;
  logic        read_next;
  logic        read_pass3_next;
  logic [6:0]  read_slot_next;
  logic        ext_write_next;
  logic        ext_write_pass1_next;
  logic [6:0]  ext_write_slot_next;
  logic        finish;
  logic [8:0]  finish_seq;

  sdd_eng_control u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .eng_phase            (eng_phase),
    .in_valid             (in_valid),
    .in_seq               (in_seq),
    .admit                (admit),
    .live                 (live),
    .first_pass_0         (first_pass_0),
    .first_pass_1         (first_pass_1),
    .bank_0               (bank_0),
    .chan_write_next      (chan_write_next),
    .chan_write_slot_next (chan_write_slot_next),
    .read_next            (read_next),
    .read_pass3_next      (read_pass3_next),
    .read_slot_next       (read_slot_next),
    .ext_write_next       (ext_write_next),
    .ext_write_pass1_next (ext_write_pass1_next),
    .ext_write_slot_next  (ext_write_slot_next),
    .finish               (finish),
    .finish_seq           (finish_seq)
  );

  // Configuration
  map_t [1:0]        forward_single;
  map_t [1:0]        backward_single;
  map_t [3:0]        forward_pair;
  map_t [3:0]        backward_pair;
  map_t [7:0]        forward_triple;
  map_t [7:0]        backward_triple;
  logic signed [3:0] forward_start;
  logic [3:0]        ind_thr;
  logic signed [6:0] quarter_limit [2];
  logic signed [6:0] half_limit [2];
  logic [1:0]        ext_shift;
  logic [2:0]        ext_default;

  sdd_eng_config u_config (
    .clk             (clk),
    .cfg             (cfg),
    .forward_single  (forward_single),
    .backward_single (backward_single),
    .forward_pair    (forward_pair),
    .backward_pair   (backward_pair),
    .forward_triple  (forward_triple),
    .backward_triple (backward_triple),
    .forward_start   (forward_start),
    .ind_thr         (ind_thr),
    .quarter_limit   (quarter_limit),
    .half_limit      (half_limit),
    .ext_shift       (ext_shift),
    .ext_default     (ext_default)
  );

  // Macro pins, registered one edge ahead of the access
  logic       chan_write;
  logic [6:0] chan_write_slot;
  logic       read;
  logic       read_pass3;
  logic [6:0] read_slot;
  logic       ext_write;
  logic       ext_write_pass1;
  logic [6:0] ext_write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_write <= 1'b0;
      read <= 1'b0;
      ext_write <= 1'b0;
    end else begin
      chan_write <= chan_write_next;
      read <= read_next;
      ext_write <= ext_write_next;
    end
  end

  always_ff @(posedge clk) begin
    chan_write_slot <= chan_write_slot_next;
    read_pass3 <= read_pass3_next;
    read_slot <= read_slot_next;
    ext_write_pass1 <= ext_write_pass1_next;
    ext_write_slot <= ext_write_slot_next;
  end

  logic [1:0]      chan_write_bank;
  logic [1:0]      read_bank;
  logic [1:0]      ext_write_bank;
  logic [1:0]      chan_ce;
  logic [1:0]      ext_ce;
  logic [1:0][5:0] chan_addr;
  logic [1:0][5:0] ext_addr;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      chan_write_bank[b] = chan_write && (chan_write_slot[0] == b[0]);
      read_bank[b] = read && (read_slot[0] == b[0]);
      ext_write_bank[b] = ext_write && (ext_write_slot[0] == b[0]);
      chan_ce[b] = chan_write_bank[b] || read_bank[b];
      ext_ce[b] = ext_write_bank[b] || read_bank[b];
      chan_addr[b] = chan_write_bank[b] ? chan_write_slot[6:1] : read_slot[6:1];
      ext_addr[b] = ext_write_bank[b] ? ext_write_slot[6:1] : read_slot[6:1];
    end
  end

  // Channel memory, symbols 0 to 31 in the low macro
  logic [255:0]          west_input_word;
  logic [255:0]          east_input_word;
  logic [1:0][255:0]     west_chan_rdata;
  logic [1:0][255:0]     east_chan_rdata;
  logic [1:0][255:0]     west_ext_rdata;
  logic [1:0][255:0]     east_ext_rdata;
  logic [511:0]          ext_word;

  sdd_ram_64x256 u_chan_b0_lo (
    .clk   (clk),
    .ce    (chan_ce[0]),
    .we    (chan_write_bank[0]),
    .addr  (chan_addr[0]),
    .wdata (west_input_word),
    .rdata (west_chan_rdata[0])
  );

  sdd_ram_64x256 u_chan_b0_hi (
    .clk   (clk),
    .ce    (chan_ce[0]),
    .we    (chan_write_bank[0]),
    .addr  (chan_addr[0]),
    .wdata (east_input_word),
    .rdata (east_chan_rdata[0])
  );

  sdd_ram_64x256 u_chan_b1_lo (
    .clk   (clk),
    .ce    (chan_ce[1]),
    .we    (chan_write_bank[1]),
    .addr  (chan_addr[1]),
    .wdata (west_input_word),
    .rdata (west_chan_rdata[1])
  );

  sdd_ram_64x256 u_chan_b1_hi (
    .clk   (clk),
    .ce    (chan_ce[1]),
    .we    (chan_write_bank[1]),
    .addr  (chan_addr[1]),
    .wdata (east_input_word),
    .rdata (east_chan_rdata[1])
  );

  // Extrinsic memory, positions 0 to 63 in the low macro
  sdd_ram_64x256 u_ext_b0_lo (
    .clk   (clk),
    .ce    (ext_ce[0]),
    .we    (ext_write_bank[0]),
    .addr  (ext_addr[0]),
    .wdata (ext_word[255:0]),
    .rdata (west_ext_rdata[0])
  );

  sdd_ram_64x256 u_ext_b0_hi (
    .clk   (clk),
    .ce    (ext_ce[0]),
    .we    (ext_write_bank[0]),
    .addr  (ext_addr[0]),
    .wdata (ext_word[511:256]),
    .rdata (east_ext_rdata[0])
  );

  sdd_ram_64x256 u_ext_b1_lo (
    .clk   (clk),
    .ce    (ext_ce[1]),
    .we    (ext_write_bank[1]),
    .addr  (ext_addr[1]),
    .wdata (ext_word[255:0]),
    .rdata (west_ext_rdata[1])
  );

  sdd_ram_64x256 u_ext_b1_hi (
    .clk   (clk),
    .ce    (ext_ce[1]),
    .we    (ext_write_bank[1]),
    .addr  (ext_addr[1]),
    .wdata (ext_word[511:256]),
    .rdata (east_ext_rdata[1])
  );

  // Datapath halves, joined by the recursion states at the border
  logic signed [3:0] west_forward_exit;
  logic signed [3:0] east_backward_exit;
  logic [767:0]      llr;

  sdd_eng_half u_west (
    .clk             (clk),
    .scan_en         (scan_en),
    .admit           (admit),
    .live            (live[9:0]),
    .first_pass_0    (first_pass_0),
    .bank_0          (bank_0),
    .first_pass_1    (first_pass_1),
    .in_data         (in_data[255:0]),
    .input_word      (west_input_word),
    .chan_rdata      (west_chan_rdata),
    .ext_rdata       (west_ext_rdata),
    .forward_single  (forward_single),
    .backward_single (backward_single),
    .forward_pair    (forward_pair),
    .backward_pair   (backward_pair),
    .forward_triple  (forward_triple),
    .backward_triple (backward_triple),
    .ind_thr         (ind_thr),
    .quarter_limit   (quarter_limit),
    .half_limit      (half_limit),
    .forward_entry   (forward_start),
    .backward_entry  (east_backward_exit),
    .forward_exit    (west_forward_exit),
    .backward_exit   (),
    .llr             (llr[383:0])
  );

  sdd_eng_half u_east (
    .clk             (clk),
    .scan_en         (scan_en),
    .admit           (admit),
    .live            (live[9:0]),
    .first_pass_0    (first_pass_0),
    .bank_0          (bank_0),
    .first_pass_1    (first_pass_1),
    .in_data         (in_data[511:256]),
    .input_word      (east_input_word),
    .chan_rdata      (east_chan_rdata),
    .ext_rdata       (east_ext_rdata),
    .forward_single  (forward_single),
    .backward_single (backward_single),
    .forward_pair    (forward_pair),
    .backward_pair   (backward_pair),
    .forward_triple  (forward_triple),
    .backward_triple (backward_triple),
    .ind_thr         (ind_thr),
    .quarter_limit   (quarter_limit),
    .half_limit      (half_limit),
    .forward_entry   (west_forward_exit),
    .backward_entry  (4'sd0),
    .forward_exit    (),
    .backward_exit   (east_backward_exit),
    .llr             (llr[767:384])
  );

  // List decoder, ranks 11 to 24
  logic [119:0] payload;
  logic [3:0]   stats;

  sdd_decoder u_decoder (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid_in    (live[10]),
    .check_enable (checks_on),
    .llr         (llr),
    .ext_shift   (ext_shift),
    .ext_default (ext_default),
    .ext_word    (ext_word),
    .payload     (payload),
    .stats       (stats)
  );

  // Payload of pass 3 at edge 25
  logic out_clk;

  sdd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
    end
  end

  always_ff @(posedge out_clk) begin
    out_seq <= finish_seq;
    out_payload <= payload;
    out_stats <= stats;
  end

  // Pass timing at the macros: a slot's channel word is written at A + 1 and
  // read at A + 26 and A + 52, and its extrinsic word is written at A + 25
  // and A + 51 and read at A + 26 and A + 52.
  localparam int F = sdd_pkg::PASS_SPACING;
  localparam int D = sdd_pkg::PASS_DEPTH;

  logic second_read;
  logic third_read;

  assign second_read = read && !read_pass3;
  assign third_read = read && read_pass3;

  a_f_second : assert property (@(posedge clk) disable iff (!checks_on)
    second_read |-> $past(chan_write, F - 1) && ($past(chan_write_slot, F - 1) == read_slot));
  a_f_third : assert property (@(posedge clk) disable iff (!checks_on)
    third_read |-> $past(chan_write, 2 * F - 1) && ($past(chan_write_slot, 2 * F - 1) == read_slot));
  a_d_first : assert property (@(posedge clk) disable iff (!checks_on)
    (ext_write && ext_write_pass1) |-> $past(chan_write, D - 1) && ($past(chan_write_slot, D - 1) == ext_write_slot));
  a_d_second : assert property (@(posedge clk) disable iff (!checks_on)
    (ext_write && !ext_write_pass1) |-> $past(second_read, D) && ($past(read_slot, D) == ext_write_slot));
  a_write_before_read : assert property (@(posedge clk) disable iff (!checks_on)
    second_read |-> $past(ext_write, F - D) && ($past(ext_write_slot, F - D) == read_slot));

  // Bank rule: one access per macro and cycle
  for (genvar b = 0; b < 2; b++) begin : g_bank_rule
    a_chan_bank : assert property (@(posedge clk) disable iff (!checks_on) !(chan_write_bank[b] && read_bank[b]));
    a_ext_bank : assert property (@(posedge clk) disable iff (!checks_on) !(ext_write_bank[b] && read_bank[b]));
  end

endmodule
