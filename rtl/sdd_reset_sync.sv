// Reset synchronizer with copies of equal timing
module sdd_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n
);

  logic              first_q;
  logic [COPIES-1:0] copy_q;
  logic              bypass_rst_n;

  // No asynchronous reset on these flops: the scan flops have none, so
  // assertion and release both pass through the two stages.
  always_ff @(posedge clk) begin
    first_q <= async_rst_n;
    copy_q <= {COPIES{first_q}};
  end

  // Test-mode bypass. The raw reset enters through this one gate with test_mode, so that
  // test_mode low blocks it structurally: written as a mux, synthesis folded the raw reset
  // into a redundant term of the mux cell that test_mode low does not block.
  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (async_rst_n),
    .Y (bypass_rst_n)
  );

  assign rst_n = {COPIES{bypass_rst_n}} | (copy_q & {COPIES{~test_mode}});

endmodule
