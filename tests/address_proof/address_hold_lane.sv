// The ingress lane with a flag for held table-address bits that moved without a read or an accept.
module address_hold_check
  import agg_pkg::*;
#(
  parameter int LANE_HELD_BITS = 4,      // the lane's HELD_ADDRESS_BITS
  parameter int CHECKED_BITS = 4         // upper address bits that the flag watches
)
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

  logic       table_read;
  logic [7:0] table_address;
  logic       accepted;

  agg_ingress #(.HELD_ADDRESS_BITS(LANE_HELD_BITS)) u_lane (
    .clk(clk),
    .reset(reset),
    .accept_enable(accept_enable),
    .in_valid(in_valid),
    .in_ready(),
    .in_data(in_data),
    .table_claim(table_claim),
    .table_read(table_read),
    .table_address(table_address),
    .table_word(table_word),
    .head_valid(),
    .head_slice(),
    .head_request(),
    .head_grant(head_grant),
    .accepted(accepted),
    .drop_unknown_group(),
    .drop_floor_stale()
  );

  // PREVIOUS CYCLE
  // A cycle with reset high is never judged, since the first one starts from any power-up state and
  // the wrapper cannot tell it from a later one. The lane's data path and its table_read and accepted
  // outputs do not see reset, so a reachable state breaks the rule with reset low if it does with
  // reset high.
  logic [7:0] address_before;
  logic       read_before;
  logic       accepted_before;
  logic       armed;

  always_ff @(posedge clk) begin
    address_before <= table_address;
    read_before <= table_read;
    accepted_before <= accepted;
    armed <= ~reset;
  end

  localparam logic [7:0] CHECKED = ~(8'hff >> CHECKED_BITS);

  assign violation = armed & ~read_before & ~accepted_before & (((table_address ^ address_before) & CHECKED) != 8'h00);

endmodule

// PROOF TOPS
// Lanes 2 and 3 of release 1.5 hold the upper four bits, lanes 0 and 1 (and release 1.4's lanes)
// none, and the next spin's lanes all eight.
module address_hold_lane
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

  address_hold_check #(.LANE_HELD_BITS(4), .CHECKED_BITS(4)) u_check (.*);

endmodule

module address_hold_open_lane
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

  address_hold_check #(.LANE_HELD_BITS(0), .CHECKED_BITS(4)) u_check (.*);

endmodule

module address_hold_full_lane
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

  address_hold_check #(.LANE_HELD_BITS(8), .CHECKED_BITS(8)) u_check (.*);

endmodule
