// Age tick counter shared by the slices.
module agg_age_timer
  import agg_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic [3:0]         age_shift,
  input  logic [7:0]         age_limit,
  output logic [STAMP_W-1:0] age_now,
  output logic [7:0]         age_limit_core
);

  logic [14:0] prescale;
  logic [14:0] tick_mask;
  logic tick;

  assign tick_mask = ~(15'h7fff << age_shift);
  assign tick = (prescale & tick_mask) == tick_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescale <= '0;
      age_now <= '0;
    end
    else begin
      prescale <= prescale + 15'd1;
      age_now <= age_now + STAMP_W'(tick);
    end
  end

  // The limit is a quasi-static level from the configuration domain.
  always_ff @(posedge clk) begin
    age_limit_core <= age_limit;
  end

endmodule
