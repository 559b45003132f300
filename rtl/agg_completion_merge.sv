// Completion FIFOs of the slices and their round-robin merge onto the output.
module agg_completion_merge
  import agg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,            // core reset
  input  logic                                 boundary_reset,   // core reset or iso_data closed
  input  logic                                 power_good,       // synchronized
  input  logic                                 data_open,

  // SLICES, THROUGH THE DATA CLAMP
  input  logic [SLICES-1:0]                    cpl_valid,
  input  logic [SLICES-1:0][COMPLETION_W-1:0]  cpl_data,
  output logic [SLICES-1:0]                    cpl_credit,
  input  logic [SLICES-1:0]                    drop_valid,
  input  logic [SLICES-1:0][CAUSE_W-1:0]       drop_cause,

  // QUALIFIED DROPS
  output logic [SLICES-1:0]                    drop_event,
  output logic [SLICES-1:0][CAUSE_W-1:0]       drop_event_cause,

  // OUTPUT PORT
  output logic                                 out_valid,
  input  logic                                 out_ready,
  output logic [COMPLETION_W-1:0]              out_data,
  output logic                                 completed,
  output logic                                 abandoned
);

  // The credit loop runs from the slice's send through the boundary register, the two
  // qualification stages and the credit register back to the slice: six cycles, so six
  // entries let one slice send a completion every cycle.
  localparam int DEPTH = COMPLETION_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int SLOT_LOW = COMPLETION_W - 2 - SLOT_W;  // completion bit of slot[0]

  logic qualified;
  logic load;
  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0][COMPLETION_W-1:0] head_data;
  logic [SLICES-1:0] pop;
  logic [SLICES-1:0] grant;
  logic granted;
  logic [1:0] granted_slice;
  logic [1:0] pointer;
  logic [COMPLETION_W-1:0] merged_data;
  logic taken;
  logic skid_valid;
  logic [COMPLETION_W-1:0] skid_data;

  // A completion or drop goes on only while the synchronized power-good and
  // iso_data held at each of the three edges after its boundary register.
  assign qualified = power_good & data_open;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] position);
    return (position == POINTER_W'(DEPTH - 1)) ? '0 : position + POINTER_W'(1);
  endfunction

  // CHECK ARMING
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (boundary_reset)
      checks_armed <= 1'b1;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    logic cpl_in_valid;
    logic [COMPLETION_W-1:0] cpl_in_data;
    logic first_valid;
    logic [COMPLETION_W-1:0] first_data;
    logic second_valid;
    logic [COMPLETION_W-1:0] second_data;
    logic push;

    logic drop_in_valid;
    logic [CAUSE_W-1:0] drop_in_cause;
    logic drop_first_valid;
    logic [CAUSE_W-1:0] drop_first_cause;
    logic drop_second_valid;
    logic [CAUSE_W-1:0] drop_second_cause;

    logic [COMPLETION_W-1:0] entry [DEPTH];
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;
    logic [FILL_W-1:0] count;
    logic empty;
    logic write;
    logic read;

    // BOUNDARY AND QUALIFICATION
    always_ff @(posedge clk) begin
      if (boundary_reset) begin
        cpl_in_valid <= 1'b0;
        first_valid <= 1'b0;
        second_valid <= 1'b0;
        drop_in_valid <= 1'b0;
        drop_first_valid <= 1'b0;
        drop_second_valid <= 1'b0;
      end
      else begin
        cpl_in_valid <= cpl_valid[s];
        first_valid <= cpl_in_valid & qualified;
        second_valid <= first_valid & qualified;
        drop_in_valid <= drop_valid[s];
        drop_first_valid <= drop_in_valid & qualified;
        drop_second_valid <= drop_first_valid & qualified;
      end
    end

    always_ff @(posedge clk) begin
      cpl_in_data <= cpl_data[s];
      first_data <= cpl_in_data;
      second_data <= first_data;
      drop_in_cause <= drop_cause[s];
      drop_first_cause <= drop_in_cause;
      drop_second_cause <= drop_first_cause;
    end

    assign push = second_valid & qualified;
    assign drop_event[s] = drop_second_valid & qualified;
    assign drop_event_cause[s] = drop_second_cause;

    // COMPLETION FIFO
    // Bypassed when empty, so a completion can reach the output register in
    // the cycle after its last qualification stage.
    assign empty = count == '0;
    assign head_valid[s] = ~empty | push;
    assign head_data[s] = empty ? second_data : entry[read_pointer];
    assign write = push & ~(empty & pop[s]);
    assign read = pop[s] & ~empty;

    always_ff @(posedge clk) begin
      if (boundary_reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        cpl_credit[s] <= 1'b0;
      end
      else begin
        if (write)
          write_pointer <= advance(write_pointer);
        if (read)
          read_pointer <= advance(read_pointer);
        count <= count + FILL_W'(write) - FILL_W'(read);
        cpl_credit[s] <= pop[s];
      end
    end

    always_ff @(posedge clk) begin
      if (write)
        entry[write_pointer] <= second_data;
    end

    fifo_no_overflow: assert property (@(posedge clk) disable iff (boundary_reset !== 1'b0 || !checks_armed)
      !(write && count == FILL_W'(DEPTH) && !read));
    fifo_in_range: assert property (@(posedge clk) disable iff (boundary_reset !== 1'b0 || !checks_armed)
      count <= FILL_W'(DEPTH));

  end

  // MERGE
  always_comb begin
    grant = '0;
    granted = 1'b0;
    granted_slice = '0;
    for (int i = 0; i < SLICES; i++) begin
      logic [1:0] slice;
      slice = pointer + 2'(i);
      if (!granted && head_valid[slice]) begin
        grant[slice] = 1'b1;
        granted = 1'b1;
        granted_slice = slice;
      end
    end
  end

  assign pop = grant & {SLICES{load}};

  // OUTPUT STAGE
  // A skid register behind the output register keeps out_ready away from the
  // FIFOs: the merge moves on whenever the skid register is empty, and out_ready
  // only steers the two registers of this stage.
  assign load = ~skid_valid;
  assign taken = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      pointer <= '0;
    end
    else begin
      if (!out_valid || taken)
        out_valid <= skid_valid | granted;
      if (skid_valid)
        skid_valid <= ~taken;
      else
        skid_valid <= granted & out_valid & ~taken;
      if (granted && load)
        pointer <= granted_slice + 2'd1;
    end
  end

  // The slice leaves slot bits [1:0] zero, and the merge fills in its number.
  always_comb begin
    merged_data = head_data[granted_slice];
    merged_data[SLOT_LOW+1:SLOT_LOW] = granted_slice;
  end

  always_ff @(posedge clk) begin
    if (!out_valid || taken)
      out_data <= skid_valid ? skid_data : merged_data;
    if (!skid_valid)
      skid_data <= merged_data;
  end

  skid_only_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    skid_valid |-> out_valid);

  assign completed = out_valid & out_ready & (out_data[COMPLETION_W-1:COMPLETION_W-2] == KIND_COMPLETE);
  assign abandoned = out_valid & out_ready & (out_data[COMPLETION_W-1:COMPLETION_W-2] == KIND_ABANDONED);

endmodule
