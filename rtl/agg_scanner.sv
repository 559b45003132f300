// Background scan of the slots for ageing and single-bit errors.
module agg_scanner
  import agg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 enable,          // low drops the scan in flight and the queued ops
  input  logic                                 hold,

  input  logic                                 pipe_read_valid, // bank read by the op in S0
  input  logic [BANK_W-1:0]                    pipe_read_bank,

  input  logic [STAMP_W-1:0]                   age_now,
  input  logic [STAMP_W-1:0]                   age_threshold,
  input  logic                                 age_wrap,

  input  logic [BANKS-1:0][2*HALF_CODE_W-1:0]  read_data,

  output logic                                 scan_read_valid,
  output logic [BANK_W-1:0]                    scan_read_bank,
  output logic [ROW_W-1:0]                     scan_read_row,
  output logic                                 scan_stall,      // S0 must stay empty this cycle

  output logic                                 check_valid,
  output logic                                 check_force,     // S0 must take the check op this cycle
  output logic [BANK_W-1:0]                    check_bank,
  output logic [ROW_W-1:0]                     check_row,
  input  logic                                 check_taken
);

  localparam int WAIT_W = 7;
  localparam int HIGH_SHIFT = HALF_CODE_W - HALF_DATA_W;     // slot bit i >= 57 sits at word bit i + 7
  localparam int STAMP_LSB = PORTS + HIGH_SHIFT;
  localparam int STATE_LSB = $bits(slot_t) - 2 + HIGH_SHIFT;

  // READ ISSUE
  // The banks are visited in strict turn. A bank held by S0 is waited for, and after
  // 64 such cycles S0 is kept empty for one cycle. A bank's row pointer moves on a cycle
  // after its read, which is early enough because the bank's next turn is three reads away.
  logic [BANK_W-1:0] bank;
  logic [ROW_W-1:0]  row_pointer [BANKS];
  logic [WAIT_W-1:0] blocked_cycles;
  logic              blocked;
  logic              issue;

  assign blocked = pipe_read_valid & (pipe_read_bank == bank);
  assign issue = enable & ~hold & ~blocked;
  assign scan_stall = enable & blocked_cycles[WAIT_W-1];

  assign scan_read_valid = issue;
  assign scan_read_bank = bank;
  assign scan_read_row = row_pointer[bank];

  // READ IN FLIGHT AND RAW WORD
  logic                     flight_valid;
  logic [BANKS-1:0]         flight_bank_select;
  logic [BANK_W-1:0]        flight_bank;
  logic [ROW_W-1:0]         flight_row;
  logic                     raw_valid;
  logic [BANK_W-1:0]        raw_bank;
  logic [ROW_W-1:0]         raw_row;
  logic [2*HALF_CODE_W-1:0] raw_word;
  logic [2*HALF_CODE_W-1:0] flight_word;

  always_comb begin
    flight_word = '0;
    for (int b = 0; b < BANKS; b++)
      flight_word |= {2*HALF_CODE_W{flight_bank_select[b]}} & read_data[b];
  end

  // SYNDROME AND AGE
  // Re-encoding the stored data gives back the stored word exactly when the syndrome and parity are zero.
  logic [HALF_CODE_W-1:0] expected_low;
  logic [HALF_CODE_W-1:0] expected_high;
  logic                   code_error;
  logic [1:0]             raw_state;
  logic [STAMP_W-1:0]     raw_stamp;
  logic                   raw_after_now;
  logic                   raw_below_threshold;
  logic                   raw_aged;
  logic                   needs_check;

  agg_secded_enc u_encode_low (
    .data (raw_word[HALF_DATA_W-1:0]),
    .code (expected_low)
  );

  agg_secded_enc u_encode_high (
    .data (raw_word[HALF_CODE_W +: HALF_DATA_W]),
    .code (expected_high)
  );

  assign code_error = ({expected_high, expected_low} != raw_word);
  assign raw_state = raw_word[STATE_LSB +: 2];
  assign raw_stamp = raw_word[STAMP_LSB +: STAMP_W];
  assign raw_after_now = raw_stamp > age_now;
  assign raw_below_threshold = raw_stamp <= age_threshold;
  assign raw_aged = (raw_state == SLOT_OPEN || raw_state == SLOT_DONE) &&
                    (age_wrap ? raw_after_now & raw_below_threshold : raw_after_now | raw_below_threshold);

  // The queue always has room for a flagged slot, since a full queue forces its head into S0
  // (see a_queue_room below).
  assign needs_check = raw_valid & (code_error | raw_aged);

  // SCAN STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= '0;
      for (int b = 0; b < BANKS; b++)
        row_pointer[b] <= '0;
    end
    else if (enable && !hold) begin
      if (issue)
        bank <= bank + BANK_W'(1);
      if (flight_valid)
        row_pointer[flight_bank] <= flight_row + ROW_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      blocked_cycles <= '0;
      flight_valid <= 1'b0;
      raw_valid <= 1'b0;
    end
    else if (!hold) begin
      blocked_cycles <= issue ? '0 : blocked_cycles + WAIT_W'(1);
      flight_valid <= issue;
      raw_valid <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      flight_bank_select <= BANKS'(1) << bank;
      flight_bank <= bank;
      flight_row <= row_pointer[bank];
      raw_bank <= flight_bank;
      raw_row <= flight_row;
      raw_word <= flight_word;
    end
  end

  // CHECK OP QUEUE
  // Two entries. The head enters S0 when no request waits, when it has waited 64 cycles, or at
  // once when the second entry is taken, so a burst of flagged slots never finds the queue full.
  logic [WAIT_W-1:0] check_wait;
  logic              second_valid;
  logic [BANK_W-1:0] second_bank;
  logic [ROW_W-1:0]  second_row;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      check_valid <= 1'b0;
      second_valid <= 1'b0;
      check_wait <= '0;
    end
    else if (!hold) begin
      if (check_taken) begin
        check_valid <= second_valid | needs_check;
        second_valid <= second_valid & needs_check;
        check_wait <= '0;
      end
      else if (needs_check) begin
        check_valid <= 1'b1;
        second_valid <= check_valid;
        if (!check_valid)
          check_wait <= '0;
        else
          check_wait <= check_wait + WAIT_W'(1);
      end
      else if (check_valid) begin
        check_wait <= check_wait + WAIT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (check_taken && second_valid) begin
        check_bank <= second_bank;
        check_row <= second_row;
      end
      else if (needs_check && (check_taken || !check_valid)) begin
        check_bank <= raw_bank;
        check_row <= raw_row;
      end

      if (needs_check && (check_taken ? second_valid : check_valid)) begin
        second_bank <= raw_bank;
        second_row <= raw_row;
      end
    end
  end

  assign check_force = check_valid & (check_wait[WAIT_W-1] | second_valid);

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || !enable)
    needs_check && !hold |-> !second_valid || check_taken);
  a_second_behind_head: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    second_valid |-> check_valid);
  a_blocked_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    blocked_cycles <= 7'd64);
  a_taken_when_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    check_taken |-> check_valid && !hold);

endmodule
