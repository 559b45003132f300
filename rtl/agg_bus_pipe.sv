// Two register stages on the passing bus.
module agg_bus_pipe
  import agg_pkg::*;
(
  input  logic                 bus_clk,
  input  logic [BUS_WIDTH-1:0] bus_in,
  output logic [BUS_WIDTH-1:0] bus_out
);

  logic [BUS_WIDTH-1:0] stage;

  always_ff @(posedge bus_clk) begin
    stage <= bus_in;
    bus_out <= stage;
  end

endmodule
