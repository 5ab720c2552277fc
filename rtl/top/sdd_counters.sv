// Event counters and their snapshot for the register block.
// A request level from reg_clk is synchronized here. Out of reset, its rise
// copies all counters into the snapshot at one edge and raises the
// acknowledge level, which falls again after the request falls. The
// snapshot has no reset, so a main reset never changes it while the
// register block reads it.
module sdd_counters
  import sdd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  release_valid,
  input  logic [STATS_BITS-1:0] release_stats [2],
  input  logic [1:0]            drop_count,
  input  logic                  stage_write,

  input  logic                  snapshot_request,
  output logic                  snapshot_acknowledge,
  output logic [31:0]           snapshot [5]
);

  logic [31:0] cw_count_q;
  logic [31:0] corr_bits_q;
  logic [31:0] parity_fail_q;
  logic [31:0] drop_count_q;
  logic [31:0] staged_count_q;

  // Counters
  logic [3:0] corrected;
  logic [1:0] failed;

  assign corrected = 4'(release_stats[0][2:0]) + 4'(release_stats[1][2:0]);
  assign failed = 2'(release_stats[0][3]) + 2'(release_stats[1][3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_count_q <= '0;
      corr_bits_q <= '0;
      parity_fail_q <= '0;
      drop_count_q <= '0;
      staged_count_q <= '0;
    end else begin
      if (release_valid) begin
        cw_count_q <= cw_count_q + 32'd2;
        corr_bits_q <= corr_bits_q + 32'(corrected);
        parity_fail_q <= parity_fail_q + 32'(failed);
      end
      drop_count_q <= drop_count_q + 32'(drop_count);
      staged_count_q <= staged_count_q + 32'(stage_write);
    end
  end

  // Snapshot handshake
  logic request_sync;
  logic take;
  logic snapshot_clk;

  sdd_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  assign take = request_sync && !snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= request_sync;
    end
  end

  sdd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot[0] <= cw_count_q;
    snapshot[1] <= corr_bits_q;
    snapshot[2] <= parity_fail_q;
    snapshot[3] <= drop_count_q;
    snapshot[4] <= staged_count_q;
  end

endmodule
