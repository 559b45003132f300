// Slot read-modify-write pipeline from the bank read to the write back.
module agg_slot_pipe
  import agg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 hold,           // keeps every stage for this cycle
  input  logic                                 flush,          // forgets the held results

  input  logic                                 issue_valid,    // op in S0, its bank is read this cycle
  input  logic                                 issue_check,
  input  request_t                             issue_request,

  input  logic [STAMP_W-1:0]                   age_now,
  input  logic [STAMP_W-1:0]                   age_threshold,
  input  logic                                 age_wrap,

  input  logic [BANKS-1:0][2*HALF_CODE_W-1:0]  read_data,

  output logic                                 write_valid,
  output logic [BANK_W-1:0]                    write_bank,
  output logic [ROW_W-1:0]                     write_row,
  output logic [2*HALF_CODE_W-1:0]             write_data,

  output logic                                 completion_valid,   // held in S4 until the queue takes it
  output completion_t                          completion,

  output logic                                 drop_valid,
  output logic [CAUSE_W-1:0]                   drop_cause,

  output logic                                 busy
);

  localparam int ID_W = BANK_W + ROW_W;
  localparam int SOURCES = 5;                    // read data, S4 and three held results
  localparam int HELD = 3;
  localparam int PAD_W = HALF_DATA_W - ($bits(slot_t) - HALF_DATA_W);

  // Aged when (age_now - stamp) mod 256 >= age_limit. The threshold is age_now - age_limit,
  // and age_wrap is set when that difference went below zero.
  function automatic logic is_aged(input logic [STAMP_W-1:0] stamp, input logic [STAMP_W-1:0] now,
                                   input logic [STAMP_W-1:0] threshold, input logic wrap);
    logic after_now;
    logic below_threshold;
    after_now = stamp > now;
    below_threshold = stamp <= threshold;
    return wrap ? (after_now & below_threshold) : (after_now | below_threshold);
  endfunction

  // S1: BANK READ
  logic                s1_valid;
  logic                s1_check;
  request_t            s1_request;
  logic [BANKS-1:0]    s1_bank_select;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else if (!hold)
      s1_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      s1_check <= issue_check;
      s1_request <= issue_request;
      s1_bank_select <= BANKS'(1) << issue_request.bank;
    end
  end

  logic [2*HALF_CODE_W-1:0] s1_word;

  always_comb begin
    s1_word = '0;
    for (int b = 0; b < BANKS; b++)
      s1_word |= {2*HALF_CODE_W{s1_bank_select[b]}} & read_data[b];
  end

  // S2: CORRECTION AND FORWARDING SELECT
  logic                     s2_valid;
  logic                     s2_check;
  request_t                 s2_request;
  logic [2*HALF_CODE_W-1:0] s2_word;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else if (!hold)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      s2_check <= s1_check;
      s2_request <= s1_request;
      s2_word <= s1_word;
    end
  end

  logic [HALF_DATA_W-1:0] s2_data_low;
  logic [HALF_DATA_W-1:0] s2_data_high;
  logic                   s2_uncorrectable_low;
  logic                   s2_uncorrectable_high;
  slot_t                  s2_slot;

  agg_secded_dec u_decode_low (
    .code          (s2_word[HALF_CODE_W-1:0]),
    .data          (s2_data_low),
    .uncorrectable (s2_uncorrectable_low)
  );

  agg_secded_dec u_decode_high (
    .code          (s2_word[2*HALF_CODE_W-1:HALF_CODE_W]),
    .data          (s2_data_high),
    .uncorrectable (s2_uncorrectable_high)
  );

  // The padding bits of the high half carry no field. They are covered by the code only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAD_W-1:0] s2_padding;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {s2_padding, s2_slot} = {s2_data_high, s2_data_low};

  // Younger ops in S3, S4 and the first two held results become S4 and held results 1 to 3
  // by the time this op executes. The youngest match wins.
  logic [ID_W-1:0]    s2_id;
  logic               s3_valid;
  logic [ID_W-1:0]    s3_id;
  logic               s4_valid;
  logic [ID_W-1:0]    s4_id;
  logic [HELD-1:0]    held_valid;
  logic [ID_W-1:0]    held_id [HELD];
  slot_t              held_slot [HELD];
  logic [SOURCES-1:0] s2_select;

  assign s2_id = {s2_request.bank, s2_request.row};

  always_comb begin
    if (s3_valid && s3_id == s2_id)
      s2_select = 5'b00010;
    else if (s4_valid && s4_id == s2_id)
      s2_select = 5'b00100;
    else if (held_valid[0] && held_id[0] == s2_id)
      s2_select = 5'b01000;
    else if (held_valid[1] && held_id[1] == s2_id)
      s2_select = 5'b10000;
    else
      s2_select = 5'b00001;
  end

  // S3: EXECUTE
  logic               s3_check;
  logic [GROUP_W-1:0] s3_group;
  logic [EPOCH_W-1:0] s3_epoch;
  logic [SIZE_W-1:0]  s3_size_minus_one;
  logic [PORTS-1:0]   s3_port_bit;
  slot_t              s3_slot;
  logic               s3_uncorrectable;
  logic [SOURCES-1:0] s3_select;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else if (!hold)
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      s3_check <= s2_check;
      s3_id <= s2_id;
      s3_group <= s2_request.group;
      s3_epoch <= s2_request.epoch;
      s3_size_minus_one <= s2_request.size_minus_one;
      s3_port_bit <= PORTS'(1) << s2_request.port;
      s3_slot <= s2_slot;
      s3_uncorrectable <= s2_uncorrectable_low | s2_uncorrectable_high;
      s3_select <= s2_select;
    end
  end

  // Every source's tests come straight from registers and are then picked by the one-hot
  // select, so the loop through S4 holds only the select and the update.
  slot_t              s4_slot;
  slot_t              source [SOURCES];
  logic [SOURCES-1:0] source_open;
  logic [SOURCES-1:0] source_done;
  logic [SOURCES-1:0] source_group_equal;
  logic [SOURCES-1:0] source_epoch_newer;
  logic [SOURCES-1:0] source_epoch_equal;
  logic [SOURCES-1:0] source_port_set;
  logic [SOURCES-1:0] source_count_reached;
  logic [SOURCES-1:0] source_aged;

  assign source[0] = s3_slot;
  assign source[1] = s4_slot;
  assign source[2] = held_slot[0];
  assign source[3] = held_slot[1];
  assign source[4] = held_slot[2];

  // The op's epoch is newer when the 8-bit difference is nonzero with a clear top bit. The top bit
  // is built from a 7-bit compare rather than a subtraction, which keeps the carry off the loop.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      logic [EPOCH_W-1:0] epoch;
      logic               borrow;
      epoch = source[i].epoch;
      borrow = s3_epoch[EPOCH_W-2:0] < epoch[EPOCH_W-2:0];
      source_open[i] = source[i].state == SLOT_OPEN;
      source_done[i] = source[i].state == SLOT_DONE;
      source_group_equal[i] = source[i].group == s3_group;
      source_epoch_equal[i] = epoch == s3_epoch;
      source_epoch_newer[i] = (epoch != s3_epoch) & ~(s3_epoch[EPOCH_W-1] ^ epoch[EPOCH_W-1] ^ borrow);
      source_port_set[i] = |(source[i].bitmap & s3_port_bit);
      source_count_reached[i] = source[i].count >= COUNT_W'(s3_size_minus_one);
      source_aged[i] = is_aged(source[i].stamp, age_now, age_threshold, age_wrap);
    end
  end

  slot_t selected;
  logic  open;
  logic  done;
  logic  group_equal;
  logic  epoch_newer;
  logic  epoch_equal;
  logic  port_set;
  logic  count_reached;
  logic  aged;

  always_comb begin
    selected = '0;
    for (int i = 0; i < SOURCES; i++)
      selected |= {$bits(slot_t){s3_select[i]}} & source[i];
  end

  assign open = |(s3_select & source_open);
  assign done = |(s3_select & source_done);
  assign group_equal = |(s3_select & source_group_equal);
  assign epoch_newer = |(s3_select & source_epoch_newer);
  assign epoch_equal = |(s3_select & source_epoch_equal);
  assign port_set = |(s3_select & source_port_set);
  assign count_reached = |(s3_select & source_count_reached);
  assign aged = |(s3_select & source_aged);

  // Contribution rules
  logic uncorrectable;
  logic contribution;
  logic arm;
  logic update;
  logic conflict;
  logic duplicate;
  logic late;
  logic accept;
  logic rearm;
  logic count_up;
  logic complete;
  logic abandon;
  logic release_slot;
  logic free_slot;

  assign uncorrectable = s3_select[0] & s3_uncorrectable;
  assign contribution = ~s3_check;

  assign arm = (~open & ~done) | (done & ~group_equal) | (group_equal & epoch_newer);
  assign conflict = open & ~group_equal;
  assign duplicate = open & group_equal & epoch_equal & port_set;
  assign late = done & group_equal & epoch_equal;
  assign update = open & group_equal & epoch_equal & ~port_set;

  assign accept = contribution & ~uncorrectable & (arm | update);
  assign rearm = contribution & ~uncorrectable & arm;
  assign count_up = contribution & ~uncorrectable & update;
  assign complete = (arm & (s3_size_minus_one == '0)) | (update & count_reached);

  // Check op rules
  assign abandon = s3_check & ~uncorrectable & open & aged;
  assign release_slot = s3_check & ~uncorrectable & done & aged;
  assign free_slot = uncorrectable | release_slot;

  // Result
  slot_t result;

  always_comb begin
    result = selected;

    if (free_slot)
      result = '0;

    if (rearm) begin
      result.group = s3_group;
      result.epoch = s3_epoch;
      result.count = COUNT_W'(1);
      result.bitmap = s3_port_bit;
    end

    if (count_up) begin
      result.count = selected.count + COUNT_W'(1);
      result.bitmap = selected.bitmap | s3_port_bit;
    end

    if (accept | abandon)
      result.stamp = age_now;

    if ((accept & complete) | abandon)
      result.state = SLOT_DONE;
    else if (accept)
      result.state = SLOT_OPEN;
  end

  logic [CAUSE_W-1:0] cause;

  always_comb begin
    if (uncorrectable)
      cause = CAUSE_UNCORRECTABLE;
    else if (conflict)
      cause = CAUSE_CONFLICT;
    else if (duplicate)
      cause = CAUSE_DUPLICATE;
    else if (late)
      cause = CAUSE_LATE;
    else
      cause = CAUSE_SLOT_STALE;                // same group, older epoch
  end

  // S4: WRITE BACK
  logic               s4_write;
  logic               s4_complete;
  logic               s4_abandoned;
  logic               s4_drop;
  logic [CAUSE_W-1:0] s4_cause;

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else if (!hold)
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      s4_id <= s3_id;
      s4_slot <= result;
      s4_write <= s3_check | uncorrectable | accept;
      s4_complete <= (accept & complete) | abandon;
      s4_abandoned <= abandon;
      s4_drop <= (contribution & ~accept) | uncorrectable;
      s4_cause <= cause;
    end
  end

  // The padding bits are written as zero.
  agg_secded_enc u_encode_low (
    .data (s4_slot[HALF_DATA_W-1:0]),
    .code (write_data[HALF_CODE_W-1:0])
  );

  agg_secded_enc u_encode_high (
    .data ({PAD_W'(0), s4_slot[$bits(slot_t)-1:HALF_DATA_W]}),
    .code (write_data[2*HALF_CODE_W-1:HALF_CODE_W])
  );

  assign write_valid = s4_valid & s4_write & ~hold;
  assign {write_bank, write_row} = s4_id;

  assign completion_valid = s4_valid & s4_complete;
  assign completion.kind = s4_abandoned ? KIND_ABANDONED : KIND_COMPLETE;
  assign completion.slot = {s4_id[ROW_W-1:0], s4_id[ID_W-1:ROW_W], 2'b00};
  assign completion.group = s4_slot.group;
  assign completion.epoch = s4_slot.epoch;
  assign completion.reserved = 1'b0;
  assign completion.bitmap = s4_slot.bitmap;

  assign drop_valid = s4_valid & s4_drop & ~hold;
  assign drop_cause = s4_cause;

  // HELD RESULTS
  // Results already written stay visible for three more cycles, because a read in flight
  // started before their write.
  always_ff @(posedge clk) begin
    if (rst || flush)
      held_valid <= '0;
    else if (!hold)
      held_valid <= {held_valid[HELD-2:0], s4_valid};
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      held_id[0] <= s4_id;
      held_slot[0] <= s4_slot;
      for (int h = 1; h < HELD; h++) begin
        held_id[h] <= held_id[h-1];
        held_slot[h] <= held_slot[h-1];
      end
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid;

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  a_hold_keeps_ops: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    hold && !flush |=> $stable({s1_valid, s2_valid, s3_valid, s4_valid, held_valid, s3_select, s4_id}));
  a_select_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) s3_valid |-> $onehot(s3_select));

endmodule
