// Lane-to-slice crossbar with a round-robin arbiter and credits for each slice.
module agg_steer
  import agg_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,          // core reset or iso_data closed

  input  logic     [LANES-1:0]        head_valid,
  input  logic     [LANES-1:0][1:0]   head_slice,
  input  request_t [LANES-1:0]        head_request,
  output logic     [LANES-1:0]        head_grant,

  input  logic     [SLICES-1:0]       req_credit,     // through the data clamp
  output logic     [SLICES-1:0]       req_valid,
  output request_t [SLICES-1:0]       req_data
);

  localparam int CREDIT_W = $clog2(BOUNDARY_CREDITS + 1);

  logic [SLICES-1:0] credit_returned;
  logic [SLICES-1:0][CREDIT_W-1:0] credit_count;
  logic [SLICES-1:0][1:0] pointer;
  logic [SLICES-1:0][LANES-1:0] request;
  logic [SLICES-1:0][LANES-1:0] grant;
  logic [SLICES-1:0] granted;
  logic [SLICES-1:0][1:0] granted_lane;
  logic [SLICES-1:0] credit_available;

  // ARBITERS
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++)
        request[s][l] = head_valid[l] & (head_slice[l] == 2'(s));
      // A credit returned this cycle can be spent at once, which keeps the
      // four credits enough for one request each cycle.
      credit_available[s] = (credit_count[s] != '0) | credit_returned[s];
      grant[s] = '0;
      granted[s] = 1'b0;
      granted_lane[s] = '0;
      for (int i = 0; i < LANES; i++) begin
        logic [1:0] lane;
        lane = pointer[s] + 2'(i);
        if (!granted[s] && request[s][lane] && credit_available[s]) begin
          grant[s][lane] = 1'b1;
          granted[s] = 1'b1;
          granted_lane[s] = lane;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_grant[l] = 1'b0;
      for (int s = 0; s < SLICES; s++)
        head_grant[l] = head_grant[l] | grant[s][l];
    end
  end

  // CREDITS AND REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= CREDIT_W'(BOUNDARY_CREDITS);
        pointer[s] <= '0;
      end
      req_valid <= '0;
    end
    else begin
      // req_credit passes the data clamp, which closes on the raw power-good. A credit caught as it
      // falls is at most lost, and iso_data closes within three edges, which resets these registers.
      credit_returned <= req_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= credit_count[s] + CREDIT_W'(credit_returned[s]) - CREDIT_W'(granted[s]);
        if (granted[s])
          pointer[s] <= granted_lane[s] + 2'd1;
      end
      req_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++)
      if (granted[s])
        req_data[s] <= head_request[granted_lane[s]];
  end

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      checks_armed <= 1'b1;

  for (genvar s = 0; s < SLICES; s++) begin : g_check
    credit_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      credit_count[s] <= CREDIT_W'(BOUNDARY_CREDITS));
    credit_not_overspent: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      granted[s] |-> (credit_count[s] != '0) || credit_returned[s]);
  end

endmodule
