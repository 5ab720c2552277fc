// One direction of the burst-state recursion over 32 symbols
//
// Each state follows from the one before by a clamp-and-shift map chosen by
// the symbol's indicator. We take the maps of four symbols together as a block
// map, form the prefix of the eight block maps in three levels, and apply the
// prefixes to the entry state to get the first state of every block. The other
// three states of a block follow from its first through the one-, two- and
// three-symbol maps, which are read from tables. Maps are exact under
// composition, so the states equal those of the serial recursion.
//
// The entry state is used in cycles 5 and 6. Where it comes from the other
// half it is only valid in cycle 6, and exit_state, which needs it in cycle 5,
// is then left open.
module sdd_eng_chain
  import sdd_eng_pkg::*;
(
  input  logic              clk,
  input  logic [7:3]        rank_clk,
  input  logic [31:0]       indicator,
  input  logic [31:0]       indicator_d6,
  input  map_t [1:0]        single,
  input  map_t [3:0]        pair,
  input  map_t [7:0]        triple,
  input  logic signed [3:0] entry_state,
  output logic signed [3:0] exit_state,
  output logic signed [3:0] state [32]
);

  // Local copy of the map tables, for the fan-out
  map_t [1:0] single_q;
  map_t [3:0] pair_q;
  map_t [7:0] triple_q;

  always_ff @(posedge clk) begin
    single_q <= single;
    pair_q <= pair;
    triple_q <= triple;
  end

  // Block maps (rank 3)
  map_t block_q [BLOCKS];

  always_ff @(posedge rank_clk[3]) begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_q[b] <= compose(pair_q[indicator[4*b+:2]], pair_q[indicator[4*b+2+:2]]);
    end
  end

  // Prefix within pairs of blocks (rank 4)
  map_t level1_q [BLOCKS];

  always_ff @(posedge rank_clk[4]) begin
    for (int b = 0; b < BLOCKS; b += 2) begin
      level1_q[b] <= block_q[b];
      level1_q[b+1] <= compose(block_q[b], block_q[b+1]);
    end
  end

  // Prefix within groups of four blocks, and the state halfway (rank 5)
  map_t              level2_q [BLOCKS];
  logic signed [3:0] middle_q;

  always_ff @(posedge rank_clk[5]) begin
    for (int b = 0; b < BLOCKS; b += 4) begin
      level2_q[b] <= level1_q[b];
      level2_q[b+1] <= level1_q[b+1];
      level2_q[b+2] <= compose(level1_q[b+1], level1_q[b+2]);
      level2_q[b+3] <= compose(level1_q[b+1], level1_q[b+3]);
    end
    middle_q <= apply(level1_q[3], apply(level1_q[1], entry_state));
  end

  assign exit_state = apply(level2_q[7], middle_q);

  // First state of blocks 0 to 4 and the prefix maps of blocks 5 to 7
  // (rank 6). The first states of blocks 5 to 7 follow in cycle 7, which
  // keeps the path from the other half's exit state short.
  logic signed [3:0] first_q [5];
  map_t              upper_q [5:BLOCKS-1];

  always_ff @(posedge rank_clk[6]) begin
    first_q[0] <= entry_state;
    for (int b = 1; b <= 4; b++) begin
      first_q[b] <= apply(level2_q[b-1], entry_state);
    end
    for (int b = 5; b < BLOCKS; b++) begin
      upper_q[b] <= compose(level2_q[3], level2_q[b-1]);
    end
  end

  logic signed [3:0] first [BLOCKS];

  always_comb begin
    for (int b = 0; b <= 4; b++) begin
      first[b] = first_q[b];
    end
    for (int b = 5; b < BLOCKS; b++) begin
      first[b] = apply(upper_q[b], first_q[0]);
    end
  end

  // Other states of each block (rank 7)
  logic signed [3:0] state_q [BLOCKS][4];

  always_ff @(posedge rank_clk[7]) begin
    for (int b = 0; b < BLOCKS; b++) begin
      state_q[b][0] <= first[b];
      state_q[b][1] <= apply(single_q[indicator_d6[4*b]], first[b]);
      state_q[b][2] <= apply(pair_q[indicator_d6[4*b+:2]], first[b]);
      state_q[b][3] <= apply(triple_q[indicator_d6[4*b+:3]], first[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        state[4*b+i] = state_q[b][i];
      end
    end
  end

endmodule
