// Admission, pass sequencing and memory requests of the engine
//
// A tag {valid, pass, slot, sequence} travels beside each pass through stages
// 0 to 25 and then returns to stage 0 as the codeword's next pass, so a
// codeword starts its passes 26 cycles apart. Admission edges, one in three,
// find the ring slot free because the tag there has just ended pass 3. The
// memory requests are decoded one cycle ahead, from the admission and from the
// tags at stages 23 and 24, so that the macro pins can be driven from flops.
module sdd_eng_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  eng_phase,
  input  logic        in_valid,
  input  logic [8:0]  in_seq,
  output logic        admit,
  output logic [25:0] live,
  output logic        first_pass_0,
  output logic        first_pass_1,
  output logic        bank_0,
  output logic        chan_write_next,
  output logic [6:0]  chan_write_slot_next,
  output logic        read_next,
  output logic        read_pass3_next,
  output logic [6:0]  read_slot_next,
  output logic        ext_write_next,
  output logic        ext_write_pass1_next,
  output logic [6:0]  ext_write_slot_next,
  output logic        finish,
  output logic [8:0]  finish_seq
);

  // Assertion enable
  logic checks_on;

  sdd_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // Phase counter and admission slots
  logic [1:0] phase;
  logic [1:0] next_phase;
  logic [6:0] slot_count;

  assign next_phase = (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      admit <= (eng_phase == 2'd0);
      slot_count <= 7'd0;
    end else begin
      phase <= next_phase;
      admit <= (next_phase == eng_phase);
      if (admit) begin
        slot_count <= slot_count + 7'd1;
      end
    end
  end

  // Tag ring, stage k captured at edge k of the pass
  logic [25:0]       tag_valid;
  logic [25:0][1:0]  tag_pass;
  logic [25:0][6:0]  tag_slot;
  logic [25:0][8:0]  tag_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[25:1] <= tag_valid[24:0];
      if (admit) begin
        tag_valid[0] <= in_valid;
      end else begin
        tag_valid[0] <= tag_valid[25] && (tag_pass[25] != 2'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_pass[25:1] <= tag_pass[24:0];
    tag_slot[25:1] <= tag_slot[24:0];
    tag_seq[25:1] <= tag_seq[24:0];
    if (admit) begin
      tag_pass[0] <= 2'd1;
      tag_slot[0] <= slot_count;
      tag_seq[0] <= in_seq;
    end else begin
      tag_pass[0] <= tag_pass[25] + 2'd1;
      tag_slot[0] <= tag_slot[25];
      tag_seq[0] <= tag_seq[25];
    end
  end

  assign live = tag_valid;
  assign first_pass_0 = (tag_pass[0] == 2'd1);
  assign first_pass_1 = (tag_pass[1] == 2'd1);
  assign bank_0 = tag_slot[0][0];

  // Channel write of pass 1 at edge 1
  assign chan_write_next = admit && in_valid;
  assign chan_write_slot_next = slot_count;

  // Reads of passes 2 and 3 at their edge 0
  assign read_next = tag_valid[24] && (tag_pass[24] != 2'd3);
  assign read_pass3_next = (tag_pass[24] == 2'd2);
  assign read_slot_next = tag_slot[24];

  // Extrinsic write at edge 25 of passes 1 and 2, payload of pass 3
  assign ext_write_next = tag_valid[23] && (tag_pass[23] != 2'd3);
  assign ext_write_pass1_next = (tag_pass[23] == 2'd1);
  assign ext_write_slot_next = tag_slot[23];
  assign finish = tag_valid[24] && (tag_pass[24] == 2'd3);
  assign finish_seq = tag_seq[24];

  // The top drives in_valid only at admission edges, and an admission edge
  // always finds the ring slot behind a finished pass 3.
  a_admission_only : assert property (@(posedge clk) disable iff (!checks_on) in_valid |-> admit);
  a_ring_free : assert property (@(posedge clk) disable iff (!checks_on)
    admit |-> !(tag_valid[25] && (tag_pass[25] != 2'd3)));

endmodule
