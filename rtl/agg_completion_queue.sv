// Completion queue of a slice, sent on credits from the top's completion FIFO.
module agg_completion_queue
  import agg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        push_valid,      // S4 holds a completion, taken unless the queue is full
  input  completion_t push,

  input  logic        credit_return,   // one top FIFO entry freed, registered at the port
  output logic        hold,            // holds the pipeline for the next cycle

  output logic        cpl_valid,
  output completion_t cpl_data
);

  localparam int POINTER_W = $clog2(CQ_DEPTH);
  localparam int OCCUPANCY_W = $clog2(CQ_DEPTH + 1);
  localparam int CREDIT_W = $clog2(COMPLETION_CREDITS + 1);

  // Slot bits [1:0] are the slice number, which the top fills in, and kind is one bit wide.
  typedef struct packed {
    logic               abandoned;
    logic [SLOT_W-3:0]  slot;
    logic [GROUP_W-1:0] group;
    logic [EPOCH_W-1:0] epoch;
    logic [PORTS-1:0]   bitmap;
  } entry_t;

  entry_t                   storage [CQ_DEPTH];
  logic [POINTER_W-1:0]     head;
  logic [POINTER_W-1:0]     tail;
  logic [OCCUPANCY_W-1:0]   count;
  logic [CREDIT_W-1:0]      credits;
  entry_t                   incoming;
  logic                     full;
  logic                     pushed;
  logic                     empty;
  logic                     have_credit;
  logic                     send;
  logic                     pop;
  logic                     store;
  logic [OCCUPANCY_W-1:0]   count_next;
  entry_t                   sent;

  // Slot bits [1:0] and the reserved bit are always zero here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]               push_constant;
  /* verilator lint_on UNUSEDSIGNAL */

  assign push_constant = {push.slot[1:0], push.reserved};

  assign incoming = '{abandoned: push.kind == KIND_ABANDONED,
                      slot:      push.slot[SLOT_W-1:2],
                      group:     push.group,
                      epoch:     push.epoch,
                      bitmap:    push.bitmap};

  // SEND
  // A credit that arrives this cycle can be spent at once.
  assign pushed = push_valid & ~full;
  assign empty = count == '0;
  assign have_credit = (credits != '0) | credit_return;
  assign send = have_credit & (~empty | pushed);
  assign pop = send & ~empty;
  assign store = pushed & ~(send & empty);
  assign count_next = count + OCCUPANCY_W'(store) - OCCUPANCY_W'(pop);
  assign sent = empty ? incoming : storage[head];

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(CQ_DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      full <= 1'b0;
      hold <= 1'b0;
      credits <= CREDIT_W'(COMPLETION_CREDITS);
    end
    else begin
      if (pop)
        head <= advance(head);
      if (store)
        tail <= advance(tail);
      count <= count_next;
      // The pipeline's hold is a second copy of the full flag. It drives every stage enable,
      // and the queue's own copy stays off that net.
      full <= count_next == OCCUPANCY_W'(CQ_DEPTH);
      hold <= count_next == OCCUPANCY_W'(CQ_DEPTH);
      credits <= credits + CREDIT_W'(credit_return) - CREDIT_W'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (store)
      storage[tail] <= incoming;
  end

  // OUTPUT REGISTER
  entry_t                   out_entry;

  always_ff @(posedge clk) begin
    if (rst)
      cpl_valid <= 1'b0;
    else
      cpl_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      out_entry <= sent;
  end

  assign cpl_data = '{kind:     {1'b0, out_entry.abandoned},
                      slot:     {out_entry.slot, 2'b00},
                      group:    out_entry.group,
                      epoch:    out_entry.epoch,
                      reserved: 1'b0,
                      bitmap:   out_entry.bitmap};

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  a_hold_copy: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) hold == full);
  a_count_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) count <= OCCUPANCY_W'(CQ_DEPTH));
  a_credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) credits <= CREDIT_W'(COMPLETION_CREDITS));
  a_credit_owed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    credit_return |-> credits < CREDIT_W'(COMPLETION_CREDITS));

endmodule
