// Extrinsics, decision and payload for every position from the competing slots
//
// Slots are the five LRPs, the error location of the best pattern and the
// error locations of the lookup units. Slots that land on one position carry
// equal values, so each position ORs the slot values that hit it.
module sdd_dec_scatter
  import sdd_dec_pkg::*;
(
  input  logic [24:11]          stage_clk,
  input  logic [2:0]            ext_default,
  input  logic [4:0][2:0]       lrp_value,
  input  logic [4:0]            lrp_flip,
  input  logic [2:0]            best_loc_value,
  input  logic                  best_loc_flip,
  input  logic [UNITS-1:0][2:0] loc_value,
  input  logic [UNITS-1:0]      best_unit,
  input  logic [2:0]            corrected,
  input  logic                  parity,
  input  logic [6:0]            syndrome,
  input  logic [4:0][6:0]       lrp_index,
  input  logic [127:0]          hard,
  output logic [511:0]          ext_word,
  output logic [119:0]          payload,
  output logic [3:0]            stats
);

  localparam int FLIP_SLOTS = 6;
  localparam int SLOTS = FLIP_SLOTS + UNITS;

  // Error locations, rebuilt from the LRPs rather than carried
  logic [UNITS-1:0][6:0] loc;
  logic [6:0]            best_loc;

  always_comb begin
    best_loc = '0;
    for (int u = 0; u < UNITS; u++) begin
      loc[u] = syndrome;
      for (int k = 0; k < 5; k++) begin
        if (parity && unit_has(u, 1'b0, k)) begin
          loc[u] = loc[u] ^ lrp_index[k];
        end
        if (!parity && unit_has(u, 1'b1, k)) begin
          loc[u] = loc[u] ^ lrp_index[k];
        end
      end
      best_loc = best_loc | ({7{best_unit[u]}} & loc[u]);
    end
  end

  logic [SLOTS-1:0][6:0]      slot_position;
  logic [SLOTS-1:0][2:0]      slot_value;
  logic [FLIP_SLOTS-1:0]      slot_flip;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      slot_position[j] = lrp_index[j];
      slot_value[j] = lrp_value[j];
      slot_flip[j] = lrp_flip[j];
    end
    slot_position[5] = best_loc;
    slot_value[5] = best_loc_value;
    slot_flip[5] = best_loc_flip;
    for (int u = 0; u < UNITS; u++) begin
      slot_position[FLIP_SLOTS+u] = loc[u];
      slot_value[FLIP_SLOTS+u] = loc_value[u];
    end
  end

  logic [SLOTS-1:0][6:0] slot_position_q;
  logic [SLOTS-1:0][2:0] slot_value_q;
  logic [FLIP_SLOTS-1:0] slot_flip_q;
  logic [2:0]            corrected_q;
  logic                  double_error_q;

  always_ff @(posedge stage_clk[22]) begin
    slot_position_q <= slot_position;
    slot_value_q <= slot_value;
    slot_flip_q <= slot_flip;
    corrected_q <= corrected;
    double_error_q <= !parity && syndrome != '0;
  end

  // Position decoders, split into row and column
  logic [SLOTS-1:0][7:0]  column_hot;
  logic [SLOTS-1:0][15:0] row_hot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      column_hot[s] = 8'b1 << slot_position_q[s][2:0];
      row_hot[s] = 16'b1 << slot_position_q[s][6:3];
    end
  end

  logic [SLOTS-1:0][7:0]  column_hot_q;
  logic [SLOTS-1:0][15:0] row_hot_q;
  logic [SLOTS-1:0][2:0]  slot_value_qq;
  logic [FLIP_SLOTS-1:0]  slot_flip_qq;
  logic [2:0]             corrected_qq;
  logic                   double_error_qq;

  always_ff @(posedge stage_clk[23]) begin
    column_hot_q <= column_hot;
    row_hot_q <= row_hot;
    slot_value_qq <= slot_value_q;
    slot_flip_qq <= slot_flip_q;
    corrected_qq <= corrected_q;
    double_error_qq <= double_error_q;
  end

  // Per position
  logic [127:0]      decision;
  logic [127:0][3:0] ext;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      logic [2:0] hits;
      logic [2:0] magnitude;
      logic       flip;
      hits = '0;
      flip = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (row_hot_q[s][i/8] && column_hot_q[s][i%8]) begin
          hits = hits | slot_value_qq[s];
        end
      end
      magnitude = hits ^ ext_default;
      for (int s = 0; s < FLIP_SLOTS; s++) begin
        if (row_hot_q[s][i/8] && column_hot_q[s][i%8] && slot_flip_qq[s]) begin
          flip = 1'b1;
        end
      end
      decision[i] = hard[i] ^ flip;
      ext[i] = decision[i] ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  // Payload bits at the data positions
  logic [119:0] data_bits;

  always_comb begin
    int k;
    k = 0;
    data_bits = '0;
    for (int i = 0; i < 128; i++) begin
      if ((i & (i - 1)) != 0 && i != 0) begin
        data_bits[k] = decision[i];
        k++;
      end
    end
  end

  always_ff @(posedge stage_clk[24]) begin
    ext_word <= ext;
    payload <= data_bits;
    // No pass is left without a valid pattern (the empty one or that of the
    // first LRP always is), so the flag reports the double error seen in the
    // hard word instead.
    stats <= {double_error_qq, corrected_qq};
  end

endmodule
