// Least reliable entries of two sorted lists, list A holding the lower positions
module sdd_dec_lrp_merge #(
  parameter int A_COUNT = 5,
  parameter int B_COUNT = 5,
  parameter int OUT_COUNT = 5,
  parameter int INDEX_BITS = 1
) (
  input  logic [A_COUNT-1:0][4:0]            a_rel,
  input  logic [A_COUNT-1:0][INDEX_BITS-1:0] a_index,
  input  logic [B_COUNT-1:0][4:0]            b_rel,
  input  logic [B_COUNT-1:0][INDEX_BITS-1:0] b_index,
  output logic [OUT_COUNT-1:0][4:0]          out_rel,
  output logic [OUT_COUNT-1:0][INDEX_BITS:0] out_index
);

  // Pairwise order, only where both can still reach an output slot
  logic [A_COUNT-1:0][B_COUNT-1:0] b_first;

  always_comb begin
    b_first = '0;
    for (int i = 0; i < A_COUNT; i++) begin
      for (int j = 0; j < B_COUNT; j++) begin
        if (i + j < OUT_COUNT) begin
          b_first[i][j] = b_rel[j] < a_rel[i];
        end
      end
    end
  end

  // Number of entries of the other list ahead of each entry, as a thermometer
  // with a leading 1 and a trailing 0, so a slot test is one AND
  logic [A_COUNT-1:0][B_COUNT+1:0] b_ahead;
  logic [B_COUNT-1:0][A_COUNT+1:0] a_ahead;

  always_comb begin
    for (int i = 0; i < A_COUNT; i++) begin
      b_ahead[i][0] = 1'b1;
      b_ahead[i][B_COUNT+1] = 1'b0;
      for (int j = 0; j < B_COUNT; j++) begin
        b_ahead[i][j+1] = b_first[i][j];
      end
    end
    for (int j = 0; j < B_COUNT; j++) begin
      a_ahead[j][0] = 1'b1;
      a_ahead[j][A_COUNT+1] = 1'b0;
      for (int i = 0; i < A_COUNT; i++) begin
        a_ahead[j][i+1] = !b_first[i][j];
      end
    end
  end

  // Slot k takes the entry whose rank is k
  always_comb begin
    for (int k = 0; k < OUT_COUNT; k++) begin
      out_rel[k] = '0;
      out_index[k] = '0;
      for (int i = 0; i < A_COUNT; i++) begin
        if (i <= k && k - i <= B_COUNT) begin
          if (b_ahead[i][k-i] && !b_ahead[i][k-i+1]) begin
            out_rel[k] = out_rel[k] | a_rel[i];
            out_index[k] = out_index[k] | {1'b0, a_index[i]};
          end
        end
      end
      for (int j = 0; j < B_COUNT; j++) begin
        if (j <= k && k - j <= A_COUNT) begin
          if (a_ahead[j][k-j] && !a_ahead[j][k-j+1]) begin
            out_rel[k] = out_rel[k] | b_rel[j];
            out_index[k] = out_index[k] | {1'b1, b_index[j]};
          end
        end
      end
    end
  end

endmodule
