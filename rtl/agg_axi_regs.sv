// AXI4-Lite slave with the configuration registers and the table window.
module agg_axi_regs
  import agg_pkg::*;
(
  input  logic                     cfg_clk,
  input  logic                     cfg_reset,
  input  logic                     cfg_pending,        // cfg_reset after the coming edge
  input  logic                     cfg_long_stop,      // the clock stopped for a reset of both domains
  input  logic                     core_reset_early,

  // AXI4-LITE
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_W-1:0]    s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_W-1:0]    s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // CONFIGURATION LEVELS TO THE CORE
  output logic                     power_down_request,
  output logic [3:0]               age_shift,
  output logic [7:0]               age_limit,

  // TABLE ACCESS, FOUR-PHASE
  output logic                     table_request,
  output logic                     table_write,
  output logic [GROUP_W-1:0]       table_group,
  output logic [ENTRY_W-1:0]       table_wdata,
  input  logic                     table_ack,
  input  logic                     table_error,
  input  logic [ENTRY_W-1:0]       table_rdata,

  // BIST START, FOUR-PHASE
  output logic                     bist_request,
  input  logic                     bist_ack,

  // CORE STATUS, READ AS LEVELS
  input  logic                     isolated,
  input  logic                     ready,
  input  logic                     bist_running,
  input  logic                     bist_done,
  input  logic                     table_clear_busy,
  input  logic [31:0]              fail_slice,
  input  logic [3:0]               fail_table,
  input  logic [9:0][31:0]         counts
);

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_TABLE_READ,
    OP_TABLE_WRITE
  } op_t;

  op_t op;
  logic core_busy;
  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic [AXI_ADDR_W-1:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [AXI_ADDR_W-1:0] read_address;

  logic read_is_table;
  logic write_is_table;
  logic write_is_register;
  logic write_error;
  logic [31:0] register_value;
  logic register_error;
  logic [3:0] age_shift_written;
  logic [7:0] age_limit_written;

  // The core reset is sampled here from its early copy, so the ready outputs
  // fall before the core logic is reset.
  always_ff @(posedge cfg_clk) begin
    core_busy <= core_reset_early;
  end

  // HANDSHAKES
  // One access at a time. A read and a write taken together are carried out
  // read first.
  assign s_axi_awready = ~aw_taken & ~ar_taken & ~cfg_reset & ~core_busy;
  assign s_axi_wready = ~w_taken & ~ar_taken & ~cfg_reset & ~core_busy;
  assign s_axi_arready = ~ar_taken & ~aw_taken & ~w_taken & ~cfg_reset & ~core_busy;

  // DECODE
  assign read_is_table = (read_address[AXI_ADDR_W-1:12] == TABLE_BASE[AXI_ADDR_W-1:12]) & (read_address[1:0] == 2'b00);
  assign write_is_table = (write_address[AXI_ADDR_W-1:12] == TABLE_BASE[AXI_ADDR_W-1:12]) & (write_address[1:0] == 2'b00);
  assign write_is_register = (write_address == REG_CONTROL) | (write_address == REG_AGE_LIMIT)
                           | (write_address == REG_BIST_CONTROL);
  assign write_error = (write_strobe != 4'hf) | ~(write_is_table | write_is_register);

  always_comb begin
    register_value = '0;
    register_error = 1'b0;
    case (read_address)
      REG_ID: register_value = ID_VALUE;
      REG_CONTROL: register_value = {20'b0, age_shift, 7'b0, power_down_request};
      REG_AGE_LIMIT: register_value = {24'b0, age_limit};
      REG_STATUS: register_value = {27'b0, table_clear_busy, bist_done, bist_request | bist_running, ready, isolated};
      REG_BIST_CONTROL: register_value = '0;
      REG_BIST_FAIL_SLICE: register_value = fail_slice;
      REG_BIST_FAIL_TABLE: register_value = {28'b0, fail_table};
      REG_CNT_ACCEPTED: register_value = counts[0];
      REG_CNT_COMPLETED: register_value = counts[1];
      REG_CNT_ABANDONED: register_value = counts[2];
      REG_CNT_UNKNOWN_GROUP: register_value = counts[3];
      REG_CNT_FLOOR_STALE: register_value = counts[4];
      REG_CNT_SLOT_STALE: register_value = counts[5];
      REG_CNT_DUPLICATE: register_value = counts[6];
      REG_CNT_LATE: register_value = counts[7];
      REG_CNT_CONFLICT: register_value = counts[8];
      REG_CNT_UNCORRECTABLE: register_value = counts[9];
      default: register_error = 1'b1;
    endcase
  end

  // FIELD LIMITS
  assign age_shift_written = (write_data[11:8] < AGE_SHIFT_MIN) ? AGE_SHIFT_MIN : write_data[11:8];
  assign age_limit_written = (write_data[7:0] == 8'd0) ? 8'd1
                           : (write_data[7:0] > AGE_LIMIT_MAX) ? AGE_LIMIT_MAX : write_data[7:0];

  // ACCESS
  // The readys fall at the edge at which the configuration reset arrives, so an access can still be
  // taken there, and after a short pulse the master may offer one as soon as the pin has risen. That
  // edge drops the accesses taken before it, and the one taken at it waits through the reset, a core
  // reset included. Only a reset of both domains long enough to stop cfg_clk for six cycles drops it
  // too (see the end of this process), since its master was reset after offering it.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      op <= OP_IDLE;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      table_request <= 1'b0;
      table_write <= 1'b0;
      bist_request <= 1'b0;
      power_down_request <= 1'b0;
      age_shift <= AGE_SHIFT_MIN;
      age_limit <= AGE_LIMIT_MAX;
    end
    else begin
      if (cfg_pending) begin
        aw_taken <= 1'b0;
        w_taken <= 1'b0;
        ar_taken <= 1'b0;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_taken <= 1'b1;
        write_address <= s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_taken <= 1'b1;
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_taken <= 1'b1;
        read_address <= s_axi_araddr;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        aw_taken <= 1'b0;
        w_taken <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        ar_taken <= 1'b0;
      end
      // A core reset withdraws a start that waits.
      if (bist_request && (bist_ack || core_busy))
        bist_request <= 1'b0;

      case (op)
        OP_IDLE: begin
          if (ar_taken && !s_axi_rvalid) begin
            if (!read_is_table) begin
              s_axi_rvalid <= 1'b1;
              s_axi_rdata <= register_value;
              s_axi_rresp <= register_error ? RESP_SLVERR : RESP_OKAY;
            end
            else if (core_busy) begin
              s_axi_rvalid <= 1'b1;
              s_axi_rdata <= '0;
              s_axi_rresp <= RESP_SLVERR;
            end
            else if (!table_ack) begin
              table_request <= 1'b1;
              table_write <= 1'b0;
              table_group <= read_address[GROUP_W+1:2];
              op <= OP_TABLE_READ;
            end
          end
          else if (aw_taken && w_taken && !s_axi_bvalid) begin
            if (write_error) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESP_SLVERR;
            end
            else if (!write_is_table) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESP_OKAY;
              if (write_address == REG_CONTROL) begin
                power_down_request <= write_data[0];
                age_shift <= age_shift_written;
              end
              if (write_address == REG_AGE_LIMIT)
                age_limit <= age_limit_written;
              // A start while a test is requested or running, or in a core reset, is ignored.
              if (write_address == REG_BIST_CONTROL && write_data[0] && !bist_request && !bist_ack && !bist_running
                  && !core_busy)
                bist_request <= 1'b1;
            end
            else if (core_busy) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESP_SLVERR;
            end
            else if (!table_ack) begin
              table_request <= 1'b1;
              table_write <= 1'b1;
              table_group <= write_address[GROUP_W+1:2];
              table_wdata <= write_data;
              op <= OP_TABLE_WRITE;
            end
          end
        end
        OP_TABLE_READ: begin
          if (core_busy || table_ack) begin
            table_request <= 1'b0;
            op <= OP_IDLE;
            s_axi_rvalid <= 1'b1;
            s_axi_rdata <= (core_busy || table_error) ? '0 : table_rdata;
            s_axi_rresp <= (core_busy || table_error) ? RESP_SLVERR : RESP_OKAY;
          end
        end
        OP_TABLE_WRITE: begin
          if (core_busy || table_ack) begin
            table_request <= 1'b0;
            op <= OP_IDLE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= (core_busy || table_error) ? RESP_SLVERR : RESP_OKAY;
          end
        end
        default: begin
          op <= OP_IDLE;
        end
      endcase
    end

    // After power-up cfg_reset is unknown until the first rise after the stop loads it, so the long
    // stop clears the flags in either branch.
    if (cfg_long_stop) begin
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      ar_taken <= 1'b0;
    end
  end

  // ASSERTIONS
  // Checks start once the reset has been seen, so that a random power-up state
  // is never judged.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge cfg_clk)
    if (cfg_reset)
      checks_armed <= 1'b1;

  write_response_after_handshakes: assert property (@(posedge cfg_clk) disable iff (cfg_reset !== 1'b0 || !checks_armed)
    $rose(s_axi_bvalid) |-> aw_taken && w_taken);
  read_response_after_handshake: assert property (@(posedge cfg_clk) disable iff (cfg_reset !== 1'b0 || !checks_armed)
    $rose(s_axi_rvalid) |-> ar_taken);
  table_request_held: assert property (@(posedge cfg_clk) disable iff (cfg_reset !== 1'b0 || !checks_armed)
    table_request && !table_ack && !core_busy |=> table_request);
  // An accepted access keeps its parts until its response is taken, through a core reset too, unless
  // a configuration reset arrives or a reset of both domains stops the clock long.
  read_kept: assert property (@(posedge cfg_clk) disable iff (!checks_armed)
    ar_taken && !(s_axi_rvalid && s_axi_rready) && !(cfg_pending && !cfg_reset) && !cfg_long_stop
    |=> ar_taken);
  write_kept: assert property (@(posedge cfg_clk) disable iff (!checks_armed)
    (aw_taken || w_taken) && !(s_axi_bvalid && s_axi_bready) && !(cfg_pending && !cfg_reset) && !cfg_long_stop
    |=> (aw_taken || !$past(aw_taken)) && (w_taken || !$past(w_taken)));
  bist_start_withdrawn: assert property (@(posedge cfg_clk) disable iff (cfg_reset !== 1'b0 || !checks_armed)
    core_busy |=> !bist_request);

endmodule
