// Five least reliable of 64 positions, sorted by (reliability, position)
//
// A merge tree keeps a sorted list per group: pairs, then groups of 4 and 8,
// and from there the five smallest of each group, up to 64 positions. Every
// merge joins neighbouring groups, so ties resolve to the lower group without
// comparing positions. The pairs are compared ahead of rank 11, where only the
// swap bits are stored beside the reliability line. The last merge is left
// unregistered for the join of the two halves.
module sdd_dec_lrp_half (
  input  logic [24:11]      stage_clk,
  input  logic [63:0][4:0]  rel_in,
  input  logic [63:0][4:0]  rel,
  output logic [4:0][4:0]   lrp_rel,
  output logic [4:0][5:0]   lrp_index
);

  // Pairs
  logic [31:0]           swap;
  logic [31:0]           swap_q;
  logic [31:0][1:0][4:0] pair_rel;
  logic [31:0][1:0][0:0] pair_index;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      swap[q] = rel_in[2*q+1] < rel_in[2*q];
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    swap_q <= swap;
  end

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      pair_rel[q][0] = swap_q[q] ? rel[2*q+1] : rel[2*q];
      pair_rel[q][1] = swap_q[q] ? rel[2*q] : rel[2*q+1];
      pair_index[q][0] = swap_q[q];
      pair_index[q][1] = !swap_q[q];
    end
  end

  // Groups of 4
  logic [15:0][3:0][4:0] quad_rel;
  logic [15:0][3:0][1:0] quad_index;

  for (genvar g = 0; g < 16; g++) begin : g_quad
    sdd_dec_lrp_merge #(
      .A_COUNT(2), .B_COUNT(2), .OUT_COUNT(4), .INDEX_BITS(1)
    ) u_merge (
      .a_rel(pair_rel[2*g]), .a_index(pair_index[2*g]),
      .b_rel(pair_rel[2*g+1]), .b_index(pair_index[2*g+1]),
      .out_rel(quad_rel[g]), .out_index(quad_index[g])
    );
  end

  // Groups of 8
  logic [7:0][4:0][4:0] oct_rel;
  logic [7:0][4:0][2:0] oct_index;
  logic [7:0][4:0][4:0] oct_rel_q;
  logic [7:0][4:0][2:0] oct_index_q;

  for (genvar g = 0; g < 8; g++) begin : g_oct
    sdd_dec_lrp_merge #(
      .A_COUNT(4), .B_COUNT(4), .OUT_COUNT(5), .INDEX_BITS(2)
    ) u_merge (
      .a_rel(quad_rel[2*g]), .a_index(quad_index[2*g]),
      .b_rel(quad_rel[2*g+1]), .b_index(quad_index[2*g+1]),
      .out_rel(oct_rel[g]), .out_index(oct_index[g])
    );
  end

  always_ff @(posedge stage_clk[12]) begin
    oct_rel_q <= oct_rel;
    oct_index_q <= oct_index;
  end

  // Groups of 16 and 32
  logic [3:0][4:0][4:0] g16_rel;
  logic [3:0][4:0][3:0] g16_index;
  logic [1:0][4:0][4:0] g32_rel;
  logic [1:0][4:0][4:0] g32_index;
  logic [1:0][4:0][4:0] g32_rel_q;
  logic [1:0][4:0][4:0] g32_index_q;

  for (genvar g = 0; g < 4; g++) begin : g_g16
    sdd_dec_lrp_merge #(
      .A_COUNT(5), .B_COUNT(5), .OUT_COUNT(5), .INDEX_BITS(3)
    ) u_merge (
      .a_rel(oct_rel_q[2*g]), .a_index(oct_index_q[2*g]),
      .b_rel(oct_rel_q[2*g+1]), .b_index(oct_index_q[2*g+1]),
      .out_rel(g16_rel[g]), .out_index(g16_index[g])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_g32
    sdd_dec_lrp_merge #(
      .A_COUNT(5), .B_COUNT(5), .OUT_COUNT(5), .INDEX_BITS(4)
    ) u_merge (
      .a_rel(g16_rel[2*g]), .a_index(g16_index[2*g]),
      .b_rel(g16_rel[2*g+1]), .b_index(g16_index[2*g+1]),
      .out_rel(g32_rel[g]), .out_index(g32_index[g])
    );
  end

  always_ff @(posedge stage_clk[13]) begin
    g32_rel_q <= g32_rel;
    g32_index_q <= g32_index;
  end

  // Whole half
  sdd_dec_lrp_merge #(
    .A_COUNT(5), .B_COUNT(5), .OUT_COUNT(5), .INDEX_BITS(5)
  ) u_merge_half (
    .a_rel(g32_rel_q[0]), .a_index(g32_index_q[0]),
    .b_rel(g32_rel_q[1]), .b_index(g32_index_q[1]),
    .out_rel(lrp_rel), .out_index(lrp_index)
  );

endmodule
