// Integrated clock gate with a test enable.
module agg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk)
  );

  // A pulse without an enable costs only power, so no port of the design shows it.
  pulse_needs_enable: assert property (@(posedge gated_clk) (enable | test_enable) !== 1'b0);

endmodule
