// Group table: four lane copies, AXI access, clear and memory test.
module agg_group_table
  import agg_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // LANES
  input  logic [LANES-1:0]            lane_read,
  input  logic [LANES-1:0][7:0]       lane_address,
  output logic [LANES-1:0][127:0]     lane_word,
  output logic                        claim,

  // AXI ACCESS, FOUR-PHASE WITH THE CONFIGURATION DOMAIN
  input  logic                        access_request,
  input  logic                        access_write,
  input  logic [GROUP_W-1:0]          access_group,
  input  logic [ENTRY_W-1:0]          access_wdata,
  output logic                        access_ack,
  output logic                        access_error,
  output logic [ENTRY_W-1:0]          access_rdata,

  // MEMORY TEST
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [LANES-1:0]            bist_fail,

  output logic                        clear_busy
);

  localparam int WORDS = GROUPS / 4;
  localparam int WORD_ADDRESS_W = $clog2(WORDS);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_READ,
    STATE_WRITE,
    STATE_CAPTURE,
    STATE_TEST
  } state_t;

  state_t state;
  logic [WORD_ADDRESS_W-1:0] clear_address;
  logic after_test;
  logic test_pending;
  logic stale;
  logic start_access;
  logic start_test;

  logic access_write_q;
  logic [GROUP_W-1:0] access_group_q;
  logic [ENTRY_W-1:0] access_wdata_q;
  logic [127:0] merged_word;

  logic engine_start;
  logic engine_active;
  logic engine_enable;
  logic engine_write;
  logic [WORD_ADDRESS_W-1:0] engine_address;
  logic engine_value;
  logic engine_done;
  logic [LANES-1:0] engine_fail;

  logic [LANES-1:0] ram_enable;
  logic [LANES-1:0] ram_write;
  logic [WORD_ADDRESS_W-1:0] ram_address [LANES];
  logic [127:0] ram_write_data;
  logic [LANES-1:0][127:0] ram_read_data;

  // Lanes must not read at the coming edge in these states.
  assign claim = (state == STATE_CLEAR) | (state == STATE_READ) | (state == STATE_WRITE) | (state == STATE_TEST);
  assign clear_busy = state == STATE_CLEAR;

  // CONTROL
  assign start_test = (state == STATE_IDLE) & test_pending;
  assign start_access = (state == STATE_IDLE) & ~test_pending & access_request & ~access_ack & ~stale;
  assign engine_start = start_test;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_CLEAR;
      clear_address <= '0;
      after_test <= 1'b0;
      test_pending <= 1'b0;
      bist_done <= 1'b0;
    end
    else begin
      if (bist_start) begin
        test_pending <= 1'b1;
        bist_done <= 1'b0;
      end
      case (state)
        STATE_CLEAR: begin
          clear_address <= clear_address + WORD_ADDRESS_W'(1);
          if (clear_address == WORD_ADDRESS_W'(WORDS - 1)) begin
            state <= STATE_IDLE;
            if (after_test)
              bist_done <= 1'b1;
            after_test <= 1'b0;
          end
        end
        STATE_IDLE: begin
          if (start_test) begin
            state <= STATE_TEST;
            test_pending <= 1'b0;
          end
          else if (start_access) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          state <= access_write_q ? STATE_WRITE : STATE_CAPTURE;
        end
        STATE_WRITE: begin
          state <= STATE_IDLE;
        end
        STATE_CAPTURE: begin
          state <= STATE_IDLE;
        end
        STATE_TEST: begin
          if (engine_done) begin
            state <= STATE_CLEAR;
            clear_address <= '0;
            after_test <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_access) begin
      access_write_q <= access_write;
      access_group_q <= access_group;
      access_wdata_q <= access_wdata;
    end
  end

  // HANDSHAKE
  // An access still requested when the core leaves reset belongs to an
  // interrupted transfer. It is answered with an error and not carried out.
  always_ff @(posedge clk) begin
    if (reset) begin
      stale <= 1'b1;
      access_ack <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
    end
    else begin
      stale <= stale & access_request;
      if (!access_request) begin
        access_ack <= 1'b0;
      end
      else if (stale && !access_ack) begin
        access_ack <= 1'b1;
        access_error <= 1'b1;
        access_rdata <= '0;
      end
      else if (state == STATE_WRITE) begin
        access_ack <= 1'b1;
        access_error <= 1'b0;
        access_rdata <= '0;
      end
      else if (state == STATE_CAPTURE) begin
        access_ack <= 1'b1;
        access_error <= 1'b0;
        case (access_group_q[1:0])
          2'd0: access_rdata <= ram_read_data[0][31:0];
          2'd1: access_rdata <= ram_read_data[0][63:32];
          2'd2: access_rdata <= ram_read_data[0][95:64];
          default: access_rdata <= ram_read_data[0][127:96];
        endcase
      end
    end
  end

  // READ-MODIFY-WRITE
  // The word read from copy 0 goes straight back to all four copies in the
  // next cycle, so one write takes two table cycles from every lane.
  always_comb begin
    merged_word = ram_read_data[0];
    case (access_group_q[1:0])
      2'd0: merged_word[31:0] = access_wdata_q;
      2'd1: merged_word[63:32] = access_wdata_q;
      2'd2: merged_word[95:64] = access_wdata_q;
      default: merged_word[127:96] = access_wdata_q;
    endcase
  end

  // MEMORY PORTS
  always_comb begin
    ram_write_data = merged_word;
    if (state == STATE_CLEAR)
      ram_write_data = '0;
    else if (state == STATE_TEST)
      ram_write_data = {128{engine_value}};
    for (int c = 0; c < LANES; c++) begin
      case (state)
        STATE_CLEAR: begin
          ram_enable[c] = 1'b1;
          ram_write[c] = 1'b1;
          ram_address[c] = clear_address;
        end
        STATE_TEST: begin
          ram_enable[c] = engine_enable;
          ram_write[c] = engine_write;
          ram_address[c] = engine_address;
        end
        STATE_READ: begin
          ram_enable[c] = (c == 0);
          ram_write[c] = 1'b0;
          ram_address[c] = access_group_q[GROUP_W-1:2];
        end
        STATE_WRITE: begin
          ram_enable[c] = 1'b1;
          ram_write[c] = 1'b1;
          ram_address[c] = access_group_q[GROUP_W-1:2];
        end
        default: begin
          ram_enable[c] = lane_read[c];
          ram_write[c] = 1'b0;
          ram_address[c] = lane_address[c];
        end
      endcase
    end
  end

  for (genvar c = 0; c < LANES; c++) begin : g_copy
    agg_sram_sp_256x128 u_ram (
      .clk(clk),
      .enable(ram_enable[c]),
      .write_enable(ram_write[c]),
      .address(ram_address[c]),
      .write_data(ram_write_data),
      .read_data(ram_read_data[c])
    );
  end

  assign lane_word = ram_read_data;

  // MEMORY TEST
  agg_table_bist u_bist (
    .clk(clk),
    .reset(reset),
    .start(engine_start),
    .active(engine_active),
    .op_enable(engine_enable),
    .op_write(engine_write),
    .op_address(engine_address),
    .op_value(engine_value),
    .read_word(ram_read_data),
    .done(engine_done),
    .fail(engine_fail)
  );

  assign bist_fail = engine_fail;

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      checks_armed <= 1'b1;

  lanes_read_only_when_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    lane_read != '0 |-> state == STATE_IDLE || state == STATE_CAPTURE);
  test_engine_in_test_state: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    engine_active |-> state == STATE_TEST);

  // An access is taken in STATE_IDLE and answered from STATE_WRITE or STATE_CAPTURE two cycles
  // later. A configuration reset can drop its request meanwhile, and the acknowledge must then not
  // rise for a new request of the configuration side, which would take it as its own.
  access_ack_for_held_request: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    $rose(access_ack) && $past(state == STATE_WRITE || state == STATE_CAPTURE)
      |-> $past(access_request) && $past(access_request, 2));

endmodule
