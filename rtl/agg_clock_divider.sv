// Configuration clock made from the core clock on alternate cycles.
module agg_clock_divider (
  input  logic core_clk,
  input  logic reset,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_enable        // cfg_clk rises at the next core_clk edge
);

  logic phase;

  // Reset closes the gate, so cfg_clk stops low and never runs at the core rate. This constant
  // load is also the only thing that makes the phase known after power-up.
  always_ff @(posedge core_clk) begin
    if (reset)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  assign cfg_enable = phase | test_mode;

  agg_clock_gate u_gate (
    .clk(core_clk),
    .enable(phase),
    .test_enable(test_mode),
    .gated_clk(cfg_clk)
  );

endmodule
