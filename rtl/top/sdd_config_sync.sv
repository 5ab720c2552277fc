// clk-side copy of the configuration.
// The register block flips an update toggle after every change. A change of
// the synchronized toggle reloads the whole copy, and during the main reset
// the copy reloads at every edge, so it always leaves reset equal to the
// register file.
module sdd_config_sync
  import sdd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic update_toggle,
  input  cfg_t register_cfg,
  output cfg_t cfg
);

  logic toggle_sync;
  logic toggle_seen_q;
  logic reload;
  logic cfg_clk;

  sdd_sync u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (update_toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign reload = !rst_n || (toggle_sync != toggle_seen_q);

  sdd_clock_gate u_gate (
    .clk         (clk),
    .enable      (reload),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg <= register_cfg;
  end

endmodule
