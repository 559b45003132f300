// One contribution lane: skid buffer, group lookup and slot computation.
module agg_ingress
  import agg_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,            // core reset or iso_data closed
  input  logic                 accept_enable,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [CONTRIB_W-1:0] in_data,

  input  logic                 table_claim,
  output logic                 table_read,
  output logic [7:0]           table_address,
  input  logic [127:0]         table_word,

  output logic                 head_valid,
  output logic [1:0]           head_slice,
  output request_t             head_request,
  input  logic                 head_grant,

  output logic                 accepted,
  output logic                 drop_unknown_group,
  output logic                 drop_floor_stale
);

  typedef struct packed {
    logic [1:0] slice;
    request_t   request;
  } lookup_t;

  contribution_t skid_main;
  contribution_t skid_extra;
  logic skid_main_valid;
  logic skid_extra_valid;
  logic push;

  contribution_t pending;
  logic pending_valid;

  lookup_t lookup_main;
  lookup_t lookup_extra;
  lookup_t lookup_new;
  logic lookup_main_valid;
  logic lookup_extra_valid;
  logic lookup_room;
  logic lookup_push;

  // SKID BUFFER
  assign push = in_valid & in_ready;
  assign accepted = push;

  logic main_from_extra;
  logic main_from_input;
  logic extra_from_input;
  logic skid_main_valid_next;
  logic skid_extra_valid_next;

  // An entry that will be free loads in_data whether or not a contribution arrives, so in_valid
  // reaches only the valid flags and in_ready, not the enables of the data registers. A push never
  // meets a full extra entry, since in_ready is low while it is full.
  always_comb begin
    main_from_extra = 1'b0;
    main_from_input = 1'b0;
    extra_from_input = 1'b0;
    skid_main_valid_next = skid_main_valid;
    skid_extra_valid_next = skid_extra_valid;
    if (!skid_main_valid || table_read) begin
      if (skid_extra_valid) begin
        main_from_extra = 1'b1;
        extra_from_input = 1'b1;
        skid_main_valid_next = 1'b1;
        skid_extra_valid_next = push;
      end
      else begin
        main_from_input = 1'b1;
        skid_main_valid_next = push;
      end
    end
    else if (!skid_extra_valid) begin
      extra_from_input = 1'b1;
      skid_extra_valid_next = push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_main_valid <= 1'b0;
      skid_extra_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      skid_main_valid <= skid_main_valid_next;
      skid_extra_valid <= skid_extra_valid_next;
      in_ready <= accept_enable & ~skid_extra_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_from_extra)
      skid_main <= skid_extra;
    else if (main_from_input)
      skid_main <= in_data;
    if (extra_from_input)
      skid_extra <= in_data;
  end

  // TABLE READ
  // A read is issued only when the lookup buffer is sure to have room for its
  // result at the next edge, counting the read in flight and this cycle's grant.
  assign lookup_room = ~lookup_main_valid
                     | (~lookup_extra_valid & (~pending_valid | head_grant))
                     | (~pending_valid & head_grant);
  assign table_read = skid_main_valid & ~table_claim & lookup_room;
  assign table_address = skid_main.group[GROUP_W-1:2];

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= table_read;
  end

  always_ff @(posedge clk) begin
    if (table_read)
      pending <= skid_main;
  end

  // ENTRY SELECT AND SLOT
  /* verilator lint_off UNUSEDSIGNAL */
  group_entry_t entry;                       // reserved bit unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] window_log2;
  logic [SLOT_W-1:0] window_mask;
  logic [SLOT_W-1:0] slot;
  logic [EPOCH_W-1:0] epoch_distance;
  logic floor_stale;

  always_comb begin
    case (pending.group[1:0])
      2'd0: entry = table_word[31:0];
      2'd1: entry = table_word[63:32];
      2'd2: entry = table_word[95:64];
      default: entry = table_word[127:96];
    endcase
  end

  assign window_log2 = (entry.window_log2 > 4'd11) ? 4'd11 : entry.window_log2;
  assign window_mask = ~(11'h7ff << window_log2);
  assign slot = entry.window_base + (pending.sequence_number[SLOT_W-1:0] & window_mask);
  assign epoch_distance = pending.epoch - entry.epoch_floor;
  assign floor_stale = entry.floor_enable & epoch_distance[EPOCH_W-1];

  assign drop_unknown_group = pending_valid & ~entry.valid;
  assign drop_floor_stale = pending_valid & entry.valid & floor_stale;
  assign lookup_push = pending_valid & entry.valid & ~floor_stale;

  assign lookup_new.slice = slot[1:0];
  assign lookup_new.request.row = slot[SLOT_W-1:4];
  assign lookup_new.request.bank = slot[3:2];
  assign lookup_new.request.group = pending.group;
  assign lookup_new.request.epoch = pending.epoch;
  assign lookup_new.request.port = pending.port;
  assign lookup_new.request.size_minus_one = entry.size_minus_one;

  // LOOKUP BUFFER
  logic lookup_main_from_extra;
  logic lookup_main_from_new;
  logic lookup_extra_from_new;
  logic lookup_main_valid_next;
  logic lookup_extra_valid_next;

  always_comb begin
    lookup_main_from_extra = 1'b0;
    lookup_main_from_new = 1'b0;
    lookup_extra_from_new = 1'b0;
    lookup_main_valid_next = lookup_main_valid;
    lookup_extra_valid_next = lookup_extra_valid;
    if (!lookup_main_valid || head_grant) begin
      if (lookup_extra_valid) begin
        lookup_main_from_extra = 1'b1;
        lookup_extra_from_new = lookup_push;
        lookup_main_valid_next = 1'b1;
        lookup_extra_valid_next = lookup_push;
      end
      else begin
        lookup_main_from_new = lookup_push;
        lookup_main_valid_next = lookup_push;
      end
    end
    else if (lookup_push) begin
      lookup_extra_from_new = 1'b1;
      lookup_extra_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_main_valid <= 1'b0;
      lookup_extra_valid <= 1'b0;
    end
    else begin
      lookup_main_valid <= lookup_main_valid_next;
      lookup_extra_valid <= lookup_extra_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_main_from_extra)
      lookup_main <= lookup_extra;
    else if (lookup_main_from_new)
      lookup_main <= lookup_new;
    if (lookup_extra_from_new)
      lookup_extra <= lookup_new;
  end

  assign head_valid = lookup_main_valid;
  assign head_slice = lookup_main.slice;
  assign head_request = lookup_main.request;

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      checks_armed <= 1'b1;

  lookup_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(lookup_push && lookup_main_valid && lookup_extra_valid && !head_grant));
  skid_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(push && skid_extra_valid && !table_read));
  grant_needs_head: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    head_grant |-> lookup_main_valid);

endmodule
