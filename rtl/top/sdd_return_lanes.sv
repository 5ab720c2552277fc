// Return stage 2: merges the four engines into two lanes.
// Engines 0, 2 and 3 complete in different cycles and share lane 0.
module sdd_return_lanes
  import sdd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [ENGINES-1:0]      in_valid,
  input  logic [SEQ_BITS-1:0]     in_seq [ENGINES],
  input  logic [PAYLOAD_BITS-1:0] in_payload [ENGINES],
  input  logic [STATS_BITS-1:0]   in_stats [ENGINES],
  input  logic [SEQ_BITS-1:0]     expect_seq,
  input  logic                    release_valid,
  output logic [1:0]              lane_valid,
  output logic [1:0]              lane_near,
  output logic [SEQ_BITS-1:0]     lane_seq [2],
  output logic [PAYLOAD_BITS-1:0] lane_payload [2],
  output logic [STATS_BITS-1:0]   lane_stats [2]
);

  // Assertion enable
  logic checks_on;

  sdd_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  localparam int WIDTH = SEQ_BITS + PAYLOAD_BITS + STATS_BITS;

  logic [1:0]       merged_valid;
  logic [WIDTH-1:0] merged [2];
  logic [1:0]       merged_near;

  // Collector's window test, a cycle early. It is made for each engine
  // against both possible expect values before the merge, and without a
  // subtraction, to keep it short.
  function automatic logic in_window(input logic [SEQ_BITS-1:0] seq, input logic [SEQ_BITS-1:0] base);
    logic [5:0] base_high_next;
    base_high_next = base[8:3] + 6'd1;
    return (seq[8:3] == base[8:3] && seq[2:0] >= base[2:0])
           || (seq[8:3] == base_high_next && seq[2:0] < base[2:0]);
  endfunction

  logic [SEQ_BITS-1:0] expect_moved;
  logic                near [ENGINES];

  assign expect_moved = expect_seq + SEQ_BITS'(2);

  for (genvar e = 0; e < ENGINES; e++) begin : g_near
    assign near[e] = release_valid ? in_window(in_seq[e], expect_moved) : in_window(in_seq[e], expect_seq);
  end

  assign merged_valid[0] = in_valid[0] || in_valid[2] || in_valid[3];
  assign merged_valid[1] = in_valid[1];

  always_comb begin
    if (in_valid[2]) begin
      merged[0] = {in_seq[2], in_stats[2], in_payload[2]};
      merged_near[0] = near[2];
    end else if (in_valid[3]) begin
      merged[0] = {in_seq[3], in_stats[3], in_payload[3]};
      merged_near[0] = near[3];
    end else begin
      merged[0] = {in_seq[0], in_stats[0], in_payload[0]};
      merged_near[0] = near[0];
    end
  end

  assign merged[1] = {in_seq[1], in_stats[1], in_payload[1]};
  assign merged_near[1] = near[1];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [WIDTH-1:0] data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_near[l] <= 1'b0;
      end else begin
        lane_near[l] <= merged_near[l];
      end
    end

    sdd_spine_stage #(
      .WIDTH (WIDTH)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .valid_in  (merged_valid[l]),
      .data_in   (merged[l]),
      .valid_out (lane_valid[l]),
      .data_out  (data)
    );

    assign lane_seq[l] = data[WIDTH-1 -: SEQ_BITS];
    assign lane_stats[l] = data[PAYLOAD_BITS +: STATS_BITS];
    assign lane_payload[l] = data[PAYLOAD_BITS-1:0];
  end

  assert property (@(posedge clk) disable iff (!checks_on) $onehot0({in_valid[0], in_valid[2], in_valid[3]}));

endmodule
