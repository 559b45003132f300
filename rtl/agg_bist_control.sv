// Memory test sequencing of the slices and the group table.
module agg_bist_control
  import agg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // FOUR-PHASE START FROM THE CONFIGURATION DOMAIN
  input  logic                     bist_request,
  output logic                     bist_ack,

  input  logic                     power_good,          // synchronized
  input  logic                     data_open,

  // SLICES, THROUGH THE STATUS CLAMP
  output logic                     slice_bist_start,
  input  logic [SLICES-1:0]        slice_bist_done,
  input  logic [SLICES-1:0][7:0]   slice_bist_fail,
  input  logic [SLICES-1:0]        slice_clear_done,

  // GROUP TABLE
  output logic                     table_bist_start,
  input  logic                     table_bist_done,
  input  logic [LANES-1:0]         table_bist_fail,

  // STATUS
  output logic                     running,
  output logic                     done,
  output logic [8*SLICES-1:0]      fail_slice,
  output logic [LANES-1:0]         fail_table
);

  // Old done levels from the slices take a few cycles to fall after the start
  // pulse, so they are ignored for this long.
  localparam int SETTLE_CYCLES = 15;

  logic [3:0] settle;
  logic slices_lost;
  logic [SLICES-1:0] bist_done_in;
  logic [SLICES-1:0][7:0] bist_fail_in;
  logic qualified;
  logic finished_first;
  logic finished_second;
  logic slices_finished;
  logic start;

  // STATUS INPUT REGISTERS
  always_ff @(posedge clk) begin
    bist_done_in <= slice_bist_done;
    bist_fail_in <= slice_bist_fail;
  end

  // QUALIFICATION
  // The clamps close on the raw power-good, so a status captured as it falls may be partly clamped.
  // As in the completion merge, the slices' status ends a run only if the synchronized power-good and
  // iso_data held at each of the three edges after its input registers.
  assign qualified = power_good & data_open;
  assign start = bist_request & ~bist_ack & ~running & data_open;
  assign slices_finished = slices_lost | (finished_second & qualified);

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_ack <= 1'b0;
      slice_bist_start <= 1'b0;
      table_bist_start <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      settle <= '0;
      slices_lost <= 1'b0;
      finished_first <= 1'b0;
      finished_second <= 1'b0;
      fail_slice <= '0;
      fail_table <= '0;
    end
    else begin
      slice_bist_start <= start;
      table_bist_start <= start;
      if (start)
        bist_ack <= 1'b1;
      else if (!bist_request)
        bist_ack <= 1'b0;

      // A start clears done from its request, also while it waits for the clamps.
      if (bist_request)
        done <= 1'b0;

      if (start) begin
        running <= 1'b1;
        settle <= 4'(SETTLE_CYCLES);
        slices_lost <= 1'b0;
        finished_first <= 1'b0;
        finished_second <= 1'b0;
      end
      else if (running) begin
        if (settle != '0)
          settle <= settle - 4'd1;
        // A slice test cut short by isolation or a power-good loss reports every fail bit of the slices.
        if (!qualified)
          slices_lost <= 1'b1;
        // The fail bits are those captured with the first finished status, held while it qualifies.
        if (!finished_first)
          fail_slice <= bist_fail_in;
        finished_first <= (finished_first | (settle == '0 & &bist_done_in & &slice_clear_done)) & qualified;
        finished_second <= finished_first & qualified;
        if (settle == '0 && table_bist_done && slices_finished) begin
          running <= 1'b0;
          done <= 1'b1;
          if (slices_lost)
            fail_slice <= '1;
          fail_table <= table_bist_fail;
        end
      end
    end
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

  done_clear_from_request: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    bist_request |=> !done);
  slices_end_qualified: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    $fell(running) && !slices_lost |-> $past(finished_second && qualified));

endmodule
