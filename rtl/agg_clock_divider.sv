// Configuration clock made from the core clock on alternate cycles.
module agg_clock_divider (
  input  logic core_clk,
  input  logic reset,
  input  logic test_mode,
  output logic cfg_clk
);

  logic phase;

  // The gate stays open while the core reset is asserted, so the configuration
  // domain keeps a clock and can take its own reset at the same time.
  always_ff @(posedge core_clk) begin
    if (reset)
      phase <= 1'b1;
    else
      phase <= ~phase;
  end

  agg_clock_gate u_gate (
    .clk(core_clk),
    .enable(phase),
    .test_enable(test_mode),
    .gated_clk(cfg_clk)
  );

endmodule
