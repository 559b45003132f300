// Reset synchronizers of the core and configuration domains.
module agg_reset_control (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_reset_early,
  output logic core_reset,
  output logic cfg_reset
);

  logic core_released;
  logic cfg_released;
  logic [1:0] core_delay;

  agg_sync u_core_sync (
    .clk(core_clk),
    .async_in(core_rst_n),
    .sync_out(core_released)
  );

  agg_sync u_cfg_sync (
    .clk(cfg_clk),
    .async_in(cfg_rst_n),
    .sync_out(cfg_released)
  );

  // CORE RESET DELAY
  // The core logic enters and leaves reset two cycles after the AXI side sees
  // the early copy. The AXI ready outputs only change on cfg_clk edges, so
  // without the delay a transfer could be taken in the first reset cycle.
  always_ff @(posedge core_clk) begin
    core_delay <= {core_delay[0], ~core_released};
  end

  assign core_reset_early = ~core_released;
  assign core_reset = core_delay[1];
  assign cfg_reset = ~cfg_released;

endmodule
