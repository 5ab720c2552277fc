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

  // No asynchronous reset on these flops: the scan flops have none, so
  // assertion and release both pass through the two stages.
  always_ff @(posedge clk) begin
    first_q <= async_rst_n;
    copy_q <= {COPIES{first_q}};
  end

  assign rst_n = test_mode ? {COPIES{async_rst_n}} : copy_q;

endmodule
