// Clamp-and-shift maps of the burst-state recursion
package sdd_eng_pkg;

  // x -> clamp(x + shift, low, high) on state values -7 to 7. The shift is
  // held to -14..14, which gives the same result for every such x because
  // low and high also lie in -7..7.
  typedef struct packed {
    logic signed [4:0] shift;
    logic signed [3:0] low;
    logic signed [3:0] high;
  } map_t;

  localparam int MAP_BITS = $bits(map_t);
  localparam int BLOCKS = 8;

  function automatic logic signed [3:0] clamp_state(
    input logic signed [5:0] value,
    input logic signed [3:0] low,
    input logic signed [3:0] high
  );
    if (value < 6'(low)) begin
      return low;
    end
    if (value > 6'(high)) begin
      return high;
    end
    return value[3:0];
  endfunction

  // Map first, then second
  function automatic map_t compose(input map_t first, input map_t second);
    map_t result;
    logic signed [5:0] shift;
    shift = 6'(first.shift) + 6'(second.shift);
    if (shift > 6'sd14) begin
      result.shift = 5'sd14;
    end else if (shift < -6'sd14) begin
      result.shift = -5'sd14;
    end else begin
      result.shift = shift[4:0];
    end
    result.low = clamp_state(6'(first.low) + 6'(second.shift), second.low, second.high);
    result.high = clamp_state(6'(first.high) + 6'(second.shift), second.low, second.high);
    return result;
  endfunction

  function automatic logic signed [3:0] apply(input map_t map, input logic signed [3:0] value);
    return clamp_state(6'(value) + 6'(map.shift), map.low, map.high);
  endfunction

endpackage
