// One slice of the reduction slot engine: 512 slots in four banks.
module agg_slice
  import agg_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          slice_rst_n,

  input  logic                          req_valid,
  input  logic [REQ_W-1:0]              req_data,
  output logic                          req_credit,

  output logic                          cpl_valid,
  output logic [COMPLETION_W-1:0]       cpl_data,
  input  logic                          cpl_credit,

  output logic                          drop_valid,
  output logic [CAUSE_W-1:0]            drop_cause,

  output logic                          clear_done,
  input  logic [STAMP_W-1:0]            age_now,
  input  logic [STAMP_W-1:0]            age_limit,

  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [2*BANKS-1:0]            bist_fail,

  // Scan chains are stitched after placement. Until then scan_in is left open.
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_SLICE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_SLICE_CHAINS-1:0]  scan_out
);

  assign scan_out = '0;

  // INPUT REGISTERS
  logic               rst;
  logic               request_valid;
  request_t           request;
  logic               credit_return;
  logic [STAMP_W-1:0] age_now_port;
  logic [STAMP_W-1:0] age_limit_port;
  logic               bist_request;

  always_ff @(posedge core_clk) begin
    rst <= ~slice_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      credit_return <= 1'b0;
      bist_request <= 1'b0;
      age_now_port <= '0;
      age_limit_port <= '0;
    end
    else begin
      request_valid <= req_valid;
      credit_return <= cpl_credit;
      bist_request <= bist_start;
      age_now_port <= age_now;
      age_limit_port <= age_limit;
    end
  end

  always_ff @(posedge core_clk) begin
    request <= request_t'(req_data);
  end

  // AGE THRESHOLD
  // The current tick and the threshold are registered together, so that a slot's age is
  // always measured against one tick.
  logic [STAMP_W-1:0] tick;
  logic [STAMP_W-1:0] age_threshold;
  logic               age_wrap;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      tick <= '0;
      age_threshold <= '0;
      age_wrap <= 1'b0;
    end
    else begin
      tick <= age_now_port;
      {age_wrap, age_threshold} <= {1'b0, age_now_port} - {1'b0, age_limit_port};
    end
  end

  // MODE
  typedef enum logic [1:0] {
    MODE_CLEAR = 2'd0,
    MODE_RUN   = 2'd1,
    MODE_DRAIN = 2'd2,
    MODE_TEST  = 2'd3
  } mode_t;

  mode_t              mode;
  logic               bist_pending;
  logic               clear_finish;
  logic               test_finish;
  logic               pipe_busy;
  logic               running;
  logic               test_start;
  logic [2*BANKS-1:0] test_fail;

  assign running = mode == MODE_RUN;
  assign test_start = (mode == MODE_DRAIN) & ~pipe_busy;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      mode <= MODE_CLEAR;
      bist_pending <= 1'b0;
      clear_done <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end
    else begin
      case (mode)
        MODE_CLEAR: begin
          if (bist_request)
            bist_pending <= 1'b1;
          if (clear_finish) begin
            mode <= MODE_RUN;
            clear_done <= 1'b1;
          end
        end
        MODE_RUN: begin
          if (bist_request || bist_pending) begin
            mode <= MODE_DRAIN;
            bist_pending <= 1'b0;
            clear_done <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= '0;
          end
        end
        MODE_DRAIN: begin
          if (!pipe_busy)
            mode <= MODE_TEST;
        end
        default: begin
          if (test_finish) begin
            mode <= MODE_CLEAR;
            bist_done <= 1'b1;
            bist_fail <= test_fail;
          end
        end
      endcase
    end
  end

  // REQUEST FIFO
  logic     head_valid;
  request_t head;
  logic     take_request;

  agg_request_fifo u_request_fifo (
    .clk        (core_clk),
    .rst        (rst),
    .in_valid   (request_valid),
    .in_request (request),
    .head_valid (head_valid),
    .head       (head),
    .take       (take_request),
    .credit     (req_credit)
  );

  // S0
  // The request FIFO is popped only while running, not held, and not stalled for the scanner
  // or for a forced check op. A check op otherwise fills an empty S0.
  logic              hold;
  logic              scan_stall;
  logic              check_valid;
  logic              check_force;
  logic [BANK_W-1:0] check_bank;
  logic [ROW_W-1:0]  check_row;
  logic              take_check;
  logic              issue_valid;
  request_t          issue_request;
  logic              s0_open;

  assign s0_open = running & ~hold & ~scan_stall;
  assign take_request = s0_open & ~check_force & head_valid;
  assign take_check = s0_open & check_valid & (check_force | ~head_valid);
  assign issue_valid = take_request | take_check;

  always_comb begin
    issue_request = head;
    if (take_check)
      issue_request = '{row: check_row, bank: check_bank, default: '0};
  end

  // BANKS
  logic [BANKS-1:0][2*HALF_CODE_W-1:0] read_data;
  logic                                scan_read_valid;
  logic [BANK_W-1:0]                   scan_read_bank;
  logic [ROW_W-1:0]                    scan_read_row;
  logic                                pipe_write_valid;
  logic [BANK_W-1:0]                   pipe_write_bank;
  logic [ROW_W-1:0]                    pipe_write_row;
  logic [2*HALF_CODE_W-1:0]            pipe_write_data;
  logic                                clear_write_valid;
  logic [ROW_W-1:0]                    clear_write_row;
  logic                                test_read_valid;
  logic [ROW_W-1:0]                    test_read_row;
  logic                                test_write_valid;
  logic [ROW_W-1:0]                    test_write_row;
  logic [HALF_CODE_W-1:0]              test_write_data;

  agg_slot_banks u_banks (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .pipe_read_valid   (issue_valid),
    .pipe_read_bank    (issue_request.bank),
    .pipe_read_row     (issue_request.row),
    .scan_read_valid   (scan_read_valid),
    .scan_read_bank    (scan_read_bank),
    .scan_read_row     (scan_read_row),
    .pipe_write_valid  (pipe_write_valid),
    .pipe_write_bank   (pipe_write_bank),
    .pipe_write_row    (pipe_write_row),
    .pipe_write_data   (pipe_write_data),
    .clear_write_valid (clear_write_valid),
    .clear_write_row   (clear_write_row),
    .test_read_valid   (test_read_valid),
    .test_read_row     (test_read_row),
    .test_write_valid  (test_write_valid),
    .test_write_row    (test_write_row),
    .test_write_data   (test_write_data),
    .read_data         (read_data)
  );

  // SLOT PIPELINE
  logic               completion_valid;
  completion_t        completion;
  logic               pipe_drop_valid;
  logic [CAUSE_W-1:0] pipe_drop_cause;

  agg_slot_pipe u_pipe (
    .clk              (core_clk),
    .rst              (rst),
    .hold             (hold),
    .flush            (mode == MODE_TEST || mode == MODE_CLEAR),
    .issue_valid      (issue_valid),
    .issue_check      (take_check),
    .issue_request    (issue_request),
    .age_now          (tick),
    .age_threshold    (age_threshold),
    .age_wrap         (age_wrap),
    .read_data        (read_data),
    .write_valid      (pipe_write_valid),
    .write_bank       (pipe_write_bank),
    .write_row        (pipe_write_row),
    .write_data       (pipe_write_data),
    .completion_valid (completion_valid),
    .completion       (completion),
    .drop_valid       (pipe_drop_valid),
    .drop_cause       (pipe_drop_cause),
    .busy             (pipe_busy)
  );

  // SCANNER
  agg_scanner u_scanner (
    .clk             (core_clk),
    .rst             (rst),
    .enable          (running),
    .hold            (hold),
    .pipe_read_valid (issue_valid),
    .pipe_read_bank  (issue_request.bank),
    .age_now         (tick),
    .age_threshold   (age_threshold),
    .age_wrap        (age_wrap),
    .read_data       (read_data),
    .scan_read_valid (scan_read_valid),
    .scan_read_bank  (scan_read_bank),
    .scan_read_row   (scan_read_row),
    .scan_stall      (scan_stall),
    .check_valid     (check_valid),
    .check_force     (check_force),
    .check_bank      (check_bank),
    .check_row       (check_row),
    .check_taken     (take_check)
  );

  // COMPLETION QUEUE
  agg_completion_queue u_completion_queue (
    .clk           (core_clk),
    .rst           (rst),
    .push_valid    (completion_valid),
    .push          (completion),
    .credit_return (credit_return),
    .hold          (hold),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data)
  );

  // DROP EVENTS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
      drop_cause <= '0;
    end
    else begin
      drop_valid <= pipe_drop_valid;
      drop_cause <= pipe_drop_cause;
    end
  end

  // CLEAR AND BIST
  agg_slot_clear u_clear (
    .clk         (core_clk),
    .rst         (rst),
    .start       (test_finish),
    .write_valid (clear_write_valid),
    .write_row   (clear_write_row),
    .finish      (clear_finish)
  );

  agg_slice_bist u_bist (
    .clk         (core_clk),
    .rst         (rst),
    .start       (test_start),
    .read_valid  (test_read_valid),
    .read_row    (test_read_row),
    .write_valid (test_write_valid),
    .write_row   (test_write_row),
    .write_data  (test_write_data),
    .read_data   (read_data),
    .finish      (test_finish),
    .fail        (test_fail)
  );

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    if (rst)
      checks_armed <= 1'b1;

  a_one_bank_reader: assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(issue_valid && scan_read_valid && issue_request.bank == scan_read_bank));
  a_hold_no_access: assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || !checks_armed)
    hold |-> !issue_valid && !scan_read_valid && !pipe_write_valid);
  a_writer_modes: assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || !checks_armed)
    $onehot0({pipe_write_valid, clear_write_valid, test_write_valid}));
  a_no_pop_outside_run: assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || !checks_armed)
    take_request |-> running);

endmodule
