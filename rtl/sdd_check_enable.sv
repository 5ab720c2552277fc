// Enable for the design's assertions
// A random or unknown start state would trip the checks before the reset has
// run through the synchronizers, so they start after eight consecutive edges
// with the reset asserted. Only assertions read this module's output, so
// synthesis removes it.
module sdd_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  logic [3:0] low_count = 4'd0;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_count <= 4'd0;
    end else if (low_count != 4'd8) begin
      low_count <= low_count + 4'd1;
    end
    if (low_count == 4'd8) begin
      armed <= 1'b1;
    end
  end

  assign enable = armed && rst_n;

endmodule
