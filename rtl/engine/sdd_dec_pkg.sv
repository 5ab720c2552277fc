// Test pattern order and lookup-unit assignment of the list decoder
package sdd_dec_pkg;

  localparam int PATTERNS = sdd_pkg::NUM_TEST_PATTERNS;

  // The 32 subsets of the LRP ranks, by number of members, then by value
  localparam logic [4:0] ORDER [32] = '{
    5'b00000,
    5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000,
    5'b00011, 5'b00101, 5'b00110, 5'b01001, 5'b01010,
    5'b01100, 5'b10001, 5'b10010, 5'b10100, 5'b11000,
    5'b00111, 5'b01011, 5'b01101, 5'b01110, 5'b10011,
    5'b10101, 5'b10110, 5'b11001, 5'b11010, 5'b11100,
    5'b01111, 5'b10111, 5'b11011, 5'b11101, 5'b11110,
    5'b11111
  };

  function automatic logic [4:0] pattern_mask(input int t);
    return ORDER[t];
  endfunction

  function automatic bit mask_has(input int t, input int k);
    return ORDER[t][k];
  endfunction

  function automatic bit pattern_odd(input int t);
    return ^ORDER[t];
  endfunction

  function automatic int popcount5(input logic [4:0] value);
    int count;
    count = 0;
    for (int k = 0; k < 5; k++) begin
      count += int'(value[k]);
    end
    return count;
  endfunction

  // Rank of the n-th member of pattern t, lowest first
  function automatic int lowest_member(input int t, input int n);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int k = 0; k < 5; k++) begin
      if (ORDER[t][k]) begin
        if (count == n) begin
          found = k;
        end
        count++;
      end
    end
    return found;
  endfunction

  // Widths of the LRP sum and of the metric of pattern t, 31 per member and
  // one more for the error location
  function automatic int sum_width(input int t);
    int members;
    members = popcount5(ORDER[t]);
    return members == 0 ? 0 : members == 1 ? 5 : members == 2 ? 6 : 7;
  endfunction

  function automatic int metric_width(input int t);
    int members;
    members = popcount5(ORDER[t]);
    return members == 0 ? 5 : members == 1 ? 6 : members <= 3 ? 7 : 8;
  endfunction

  // Patterns of odd size need a lookup when the hard word has even parity,
  // and the even ones when it has odd parity. Unit u serves the u-th pattern
  // of whichever class that is.
  function automatic logic [31:0][4:0] unit_table();
    logic [31:0][4:0] table_out;
    int odd_count;
    int even_count;
    table_out = '0;
    odd_count = 0;
    even_count = 0;
    for (int t = 0; t < PATTERNS; t++) begin
      if (^ORDER[t]) begin
        table_out[t] = 5'(odd_count);
        odd_count++;
      end else begin
        table_out[t] = 5'(even_count);
        even_count++;
      end
    end
    return table_out;
  endfunction

  localparam logic [31:0][4:0] UNIT_OF = unit_table();

  function automatic int unit_of(input int t);
    return int'(UNIT_OF[t]);
  endfunction

  // Pattern of each unit by class (1 odd, 0 even), 63 where there is none
  function automatic logic [1:0][31:0][5:0] member_table();
    logic [1:0][31:0][5:0] table_out;
    table_out = '1;
    for (int t = 0; t < PATTERNS; t++) begin
      table_out[^ORDER[t]][UNIT_OF[t]] = 6'(t);
    end
    return table_out;
  endfunction

  localparam logic [1:0][31:0][5:0] MEMBER = member_table();

  function automatic int class_size(input bit odd);
    int count;
    count = 0;
    for (int t = 0; t < PATTERNS; t++) begin
      if (^ORDER[t] == odd) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int ODD_COUNT = class_size(1'b1);
  localparam int EVEN_COUNT = class_size(1'b0);
  localparam int UNITS = ODD_COUNT > EVEN_COUNT ? ODD_COUNT : EVEN_COUNT;

  // Pattern served by unit u in one class, or -1
  function automatic int class_member(input int u, input bit odd);
    return MEMBER[odd][u] == 6'h3f ? -1 : int'(MEMBER[odd][u]);
  endfunction

  function automatic logic [4:0] unit_pattern_mask(input int u, input bit odd);
    return MEMBER[odd][u] == 6'h3f ? 5'b00000 : ORDER[MEMBER[odd][u][4:0]];
  endfunction

  function automatic bit unit_has(input int u, input bit odd, input int k);
    return unit_pattern_mask(u, odd)[k];
  endfunction

  // Two patterns of one class can share an error location only when their
  // masks differ in four or more ranks, because distinct indices never cancel
  // in pairs.
  function automatic bit units_may_meet(input int u, input int v, input bit odd);
    return MEMBER[odd][u] != 6'h3f && MEMBER[odd][v] != 6'h3f
        && popcount5(ORDER[MEMBER[odd][u][4:0]] ^ ORDER[MEMBER[odd][v][4:0]]) >= 4;
  endfunction

  function automatic bit pair_possible(input int u, input int v);
    return units_may_meet(u, v, 1'b1) || units_may_meet(u, v, 1'b0);
  endfunction

endpackage
