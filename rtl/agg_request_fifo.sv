// Request FIFO of a slice, bypassed when empty, returning a credit for each request taken.
module agg_request_fifo
  import agg_pkg::*;
(
  input  logic     clk,
  input  logic     rst,

  input  logic     in_valid,     // from the port register
  input  request_t in_request,

  output logic     head_valid,
  output request_t head,
  input  logic     take,

  output logic     credit        // port register
);

  localparam int DEPTH = BOUNDARY_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int OCCUPANCY_W = $clog2(DEPTH + 1);

  request_t                 storage [DEPTH];
  logic [POINTER_W-1:0]     read_pointer;
  logic [POINTER_W-1:0]     write_pointer;
  logic [OCCUPANCY_W-1:0]   count;
  logic [OCCUPANCY_W-1:0]   count_next;
  logic                     occupied;               // registered copy of count != 0
  logic                     pop;
  logic                     push;

  // BYPASS
  assign head_valid = occupied | in_valid;
  assign head = occupied ? storage[read_pointer] : in_request;

  assign pop = take & occupied;
  assign push = in_valid & ~(take & ~occupied);
  assign count_next = count + OCCUPANCY_W'(push) - OCCUPANCY_W'(pop);

  // STORAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      occupied <= 1'b0;
      credit <= 1'b0;
    end
    else begin
      if (pop)
        read_pointer <= read_pointer + POINTER_W'(1);
      if (push)
        write_pointer <= write_pointer + POINTER_W'(1);
      count <= count_next;
      occupied <= count_next != '0;
      credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= in_request;
  end

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) in_valid |-> count < OCCUPANCY_W'(DEPTH));
  a_occupied_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) occupied == (count != '0));
  a_take_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) take |-> head_valid);

endmodule
