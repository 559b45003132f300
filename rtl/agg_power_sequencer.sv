// Power-up and isolation sequencer of the slice rail.
module agg_power_sequencer
  import agg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              power_good,          // synchronized
  input  logic              power_down_request,
  input  logic [SLICES-1:0] clear_done,          // through the status clamp
  input  logic              table_ready,
  input  logic              bist_running,

  output logic              status_open,
  output logic              data_open,
  output logic              slice_rst_n,
  output logic              isolated,
  output logic [SLICES-1:0] clear_done_seen,
  output logic              accept_enable
);

  localparam int HOLD_CYCLES = 8;

  logic powered;
  logic [2:0] hold_count;
  logic status_open_next;
  logic data_open_next;
  logic slice_rst_n_next;
  logic [2:0] hold_count_next;

  assign powered = power_good & ~power_down_request;

  // STATE
  // The output registers are the state: closed, slices in reset behind an open
  // status group, slices clearing, and open.
  always_comb begin
    status_open_next = status_open;
    data_open_next = data_open;
    slice_rst_n_next = slice_rst_n;
    hold_count_next = hold_count;
    if (!powered) begin
      status_open_next = 1'b0;
      data_open_next = 1'b0;
      slice_rst_n_next = 1'b0;
      hold_count_next = 3'd0;
    end
    else if (!status_open) begin
      status_open_next = 1'b1;
      hold_count_next = 3'd0;
    end
    else if (!slice_rst_n) begin
      hold_count_next = hold_count + 3'd1;
      if (hold_count == 3'(HOLD_CYCLES - 1))
        slice_rst_n_next = 1'b1;
    end
    else if (!data_open) begin
      if (&clear_done_seen)
        data_open_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_open <= 1'b0;
      data_open <= 1'b0;
      slice_rst_n <= 1'b0;
      isolated <= 1'b1;
      hold_count <= 3'd0;
      clear_done_seen <= '0;
      accept_enable <= 1'b0;
    end
    else begin
      status_open <= status_open_next;
      data_open <= data_open_next;
      slice_rst_n <= slice_rst_n_next;
      isolated <= ~data_open_next;
      hold_count <= hold_count_next;
      // clear_done passes the status clamp, which closes on the raw power-good. A value caught as it
      // falls is 0 or the slice's own, and the synchronized power-good closes both groups within
      // three edges, whatever this opened.
      clear_done_seen <= clear_done;
      accept_enable <= data_open_next & table_ready & ~bist_running;
    end
  end

endmodule
