// Two-entry pair FIFO; its head is the output register
module sdd_pair_fifo
  import sdd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic [2*PAYLOAD_BITS-1:0] write_pair,
  output logic                      pay_valid,
  output logic [2*PAYLOAD_BITS-1:0] pay_data
);

  logic                      tail_valid_q;
  logic [2*PAYLOAD_BITS-1:0] tail_q;
  logic                      head_load;
  logic                      tail_load;
  logic                      head_clk;
  logic                      tail_clk;

  // The head leaves at every edge, so a write goes to the head unless the
  // tail holds an older pair.
  assign head_load = tail_valid_q || write;
  assign tail_load = tail_valid_q && write;

  sdd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  sdd_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      pay_valid <= head_load;
      tail_valid_q <= tail_load;
    end
  end

  always_ff @(posedge head_clk) begin
    pay_data <= tail_valid_q ? tail_q : write_pair;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= write_pair;
  end

endmodule
