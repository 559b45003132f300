// Event counters read by the configuration domain.
module agg_counters
  import agg_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic [LANES-1:0]                accepted,
  input  logic [LANES-1:0]                unknown_group,
  input  logic [LANES-1:0]                floor_stale,
  input  logic                            completed,
  input  logic                            abandoned,
  input  logic [SLICES-1:0]               drop_valid,
  input  logic [SLICES-1:0][CAUSE_W-1:0]  drop_cause,

  output logic [9:0][31:0]                counts
);

  // Counter order follows the register map from CNT_ACCEPTED on.
  localparam int COUNTERS = 10;

  logic [COUNTERS-1:0][3:0] event_in;
  logic [COUNTERS-1:0][3:0] event_q;
  logic [COUNTERS-1:0][2:0] increment;

  always_comb begin
    event_in[0] = accepted;
    event_in[1] = {3'b0, completed};
    event_in[2] = {3'b0, abandoned};
    event_in[3] = unknown_group;
    event_in[4] = floor_stale;
    for (int s = 0; s < SLICES; s++) begin
      event_in[5][s] = drop_valid[s] & (drop_cause[s] == CAUSE_SLOT_STALE);
      event_in[6][s] = drop_valid[s] & (drop_cause[s] == CAUSE_DUPLICATE);
      event_in[7][s] = drop_valid[s] & (drop_cause[s] == CAUSE_LATE);
      event_in[8][s] = drop_valid[s] & (drop_cause[s] == CAUSE_CONFLICT);
      event_in[9][s] = drop_valid[s] & (drop_cause[s] == CAUSE_UNCORRECTABLE);
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++)
      increment[i] = 3'(event_q[i][0]) + 3'(event_q[i][1]) + 3'(event_q[i][2]) + 3'(event_q[i][3]);
  end

  // Events are registered first, which leaves the whole cycle to the adders.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= '0;
      counts <= '0;
    end
    else begin
      event_q <= event_in;
      for (int i = 0; i < COUNTERS; i++)
        counts[i] <= counts[i] + 32'(increment[i]);
    end
  end

endmodule
