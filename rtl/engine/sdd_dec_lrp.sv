// Five least reliable positions of the codeword, joined from the two halves
module sdd_dec_lrp (
  input  logic [24:11]      stage_clk,
  input  logic              check_enable,   // assertions only
  input  logic [127:0][4:0] rel_in,
  input  logic [127:0][4:0] rel,
  output logic [4:0][4:0]   lrp_rel,
  output logic [4:0][6:0]   lrp_index
);

  logic [4:0][4:0] west_rel;
  logic [4:0][5:0] west_index;
  logic [4:0][4:0] east_rel;
  logic [4:0][5:0] east_index;

  sdd_dec_lrp_half u_west (
    .stage_clk (stage_clk),
    .rel_in    (rel_in[63:0]),
    .rel       (rel[63:0]),
    .lrp_rel   (west_rel),
    .lrp_index (west_index)
  );

  sdd_dec_lrp_half u_east (
    .stage_clk (stage_clk),
    .rel_in    (rel_in[127:64]),
    .rel       (rel[127:64]),
    .lrp_rel   (east_rel),
    .lrp_index (east_index)
  );

  // Join, west first on equal reliability
  logic [4:0][4:0] join_rel;
  logic [4:0][6:0] join_index;

  sdd_dec_lrp_merge #(
    .A_COUNT(5), .B_COUNT(5), .OUT_COUNT(5), .INDEX_BITS(6)
  ) u_join (
    .a_rel(west_rel), .a_index(west_index),
    .b_rel(east_rel), .b_index(east_index),
    .out_rel(join_rel), .out_index(join_index)
  );

  always_ff @(posedge stage_clk[14]) begin
    lrp_rel <= join_rel;
    lrp_index <= join_index;
  end

  // Ascending key, positions distinct
  for (genvar k = 0; k < 4; k++) begin : g_order
    lrp_sorted : assert property (@(posedge stage_clk[15]) disable iff (!check_enable)
      lrp_rel[k] < lrp_rel[k+1] || (lrp_rel[k] == lrp_rel[k+1] && lrp_index[k] < lrp_index[k+1]));
  end

endmodule
