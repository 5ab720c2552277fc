// Reset synchronizer: two stages, whose last drives every copy of the reset
module sdd_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n
);

  logic first_q;
  logic second_q;
  logic bypass_rst_n;

  // No asynchronous reset on these flops: the scan flops have none, so
  // assertion and release both pass through the two stages. The first stage
  // feeds the second alone, so that every copy leaves reset in the same cycle
  // even when the first stage resolves late.
  always_ff @(posedge clk) begin
    first_q <= async_rst_n;
    second_q <= first_q;
  end

  // Test-mode bypass. The raw reset enters through this one gate with test_mode, so that
  // test_mode low blocks it structurally: written as a mux, synthesis folded the raw reset
  // into a redundant term of the mux cell that test_mode low does not block.
  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (async_rst_n),
    .Y (bypass_rst_n)
  );

  assign rst_n = {COPIES{bypass_rst_n | (second_q & ~test_mode)}};

endmodule
