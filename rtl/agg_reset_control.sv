// Reset synchronizers of the core and configuration domains.
module agg_reset_control (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic cfg_enable,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_reset_early,
  output logic core_reset,
  output logic cfg_reset,
  output logic cfg_pending,      // cfg_reset after the coming cfg_clk edge
  output logic cfg_long_stop,    // cfg_clk stopped for six cycles or more, until its next rise
  output logic cfg_clock_stop
);

  logic core_released;
  logic cfg_released;
  logic [1:0] core_delay;
  logic [2:0] cfg_delay;
  logic cfg_untaken;             // a configuration reset that no cfg_clk edge has taken yet
  logic [2:0] untaken_history;
  logic core_held;               // the core kept in reset until its configuration is defined
  logic [1:0] held_delay;

  agg_sync u_core_sync (
    .clk(core_clk),
    .async_in(core_rst_n),
    .sync_out(core_released)
  );

  // Both pins are synchronized on core_clk, because cfg_clk stops while both resets are held.
  agg_sync u_cfg_sync (
    .clk(core_clk),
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

  // CORE RESET HOLD
  // After a reset of both domains the configuration registers take their reset only at the second
  // cfg_clk rise after the clock restarts, and the core logic reads them. A core reset that ends
  // while a configuration reset is still untaken is therefore held until three core cycles after
  // the configuration side has taken it. The hold reaches the AXI side and, two cycles later, the
  // core logic, but not the clock stop, which follows the pins alone.
  always_ff @(posedge core_clk) begin
    untaken_history <= {untaken_history[1:0], cfg_untaken};
    core_held <= (~core_released | core_held) & (cfg_untaken | (|untaken_history));
    held_delay <= {held_delay[0], core_held};
  end

  // CONFIGURATION RESET
  // A configuration reset is held on the core side until a cfg_clk edge has taken it. A reset
  // that starts and ends while cfg_clk is stopped then still reaches the configuration registers
  // when the clock restarts, and after power-up it is the first known value they see.
  assign cfg_pending = ~cfg_released | cfg_untaken;

  always_ff @(posedge core_clk) begin
    cfg_untaken <= cfg_pending & ~cfg_enable;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= cfg_pending;
  end

  // CLOCK STOP
  // cfg_clk stops while both resets are held. The stop follows the configuration reset by three
  // cycles, which leaves two cfg_clk edges to register it and reset the configuration registers,
  // and the core reset by two, which leaves at least one edge for the AXI side to see it.
  always_ff @(posedge core_clk) begin
    cfg_delay <= {cfg_delay[1:0], ~cfg_released};
  end

  // LONG CLOCK STOP
  // An access kept from the rise at which a configuration reset arrives was offered after the pin
  // rose, which bounds the stop that can follow it to four cycles. A power-up, with both pins held for
  // at least eight cycles, stops the clock for six to eight. The flag tells the AXI side to drop its
  // taken flags, and holds until the first rise after the stop, also in test mode, where the clock
  // runs through the stop.
  logic [5:0] stop_history;

  always_ff @(posedge core_clk) begin
    stop_history <= {stop_history[4:0], cfg_clock_stop};
    cfg_long_stop <= (cfg_long_stop | (&stop_history)) & ~(cfg_enable & ~cfg_clock_stop);
  end

  assign core_reset_early = ~core_released | core_held;
  assign core_reset = core_delay[1] | held_delay[1];
  assign cfg_clock_stop = core_delay[1] & cfg_delay[2];

endmodule
