// Memory test sequencing of the slices and the group table.
module agg_bist_control
  import agg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // FOUR-PHASE START FROM THE CONFIGURATION DOMAIN
  input  logic                     bist_request,
  output logic                     bist_ack,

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
  logic slices_finished;
  logic start;

  // STATUS INPUT REGISTERS
  always_ff @(posedge clk) begin
    bist_done_in <= slice_bist_done;
    bist_fail_in <= slice_bist_fail;
  end

  assign start = bist_request & ~bist_ack & ~running & data_open;
  assign slices_finished = slices_lost | (&bist_done_in & &slice_clear_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_ack <= 1'b0;
      slice_bist_start <= 1'b0;
      table_bist_start <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      settle <= '0;
      slices_lost <= 1'b0;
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

      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        settle <= 4'(SETTLE_CYCLES);
        slices_lost <= 1'b0;
      end
      else if (running) begin
        if (settle != '0)
          settle <= settle - 4'd1;
        // A slice test cut short by isolation reports every fail bit of the slices.
        if (!data_open)
          slices_lost <= 1'b1;
        if (settle == '0 && table_bist_done && slices_finished) begin
          running <= 1'b0;
          done <= 1'b1;
          fail_slice <= slices_lost ? '1 : bist_fail_in;
          fail_table <= table_bist_fail;
        end
      end
    end
  end

endmodule
