// The ports of address_hold_lane with a flag that is never raised.
module address_hold_zero
  import agg_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 accept_enable,
  input  logic                 in_valid,
  input  logic [CONTRIB_W-1:0] in_data,
  input  logic                 table_claim,
  input  logic [127:0]         table_word,
  input  logic                 head_grant,
  output logic                 violation
);

  assign violation = 1'b0;

endmodule
