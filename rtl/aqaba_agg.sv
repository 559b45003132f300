// Reduction slot engine top: lanes, group table, steering, merge and control.
module aqaba_agg
  import agg_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // CONTRIBUTIONS
  input  logic                     in0_valid,
  output logic                     in0_ready,
  input  logic [CONTRIB_W-1:0]     in0_data,
  input  logic                     in1_valid,
  output logic                     in1_ready,
  input  logic [CONTRIB_W-1:0]     in1_data,
  input  logic                     in2_valid,
  output logic                     in2_ready,
  input  logic [CONTRIB_W-1:0]     in2_data,
  input  logic                     in3_valid,
  output logic                     in3_ready,
  input  logic [CONTRIB_W-1:0]     in3_data,

  // COMPLETIONS
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [COMPLETION_W-1:0]  out_data,

  // PASSING BUS
  input  logic                     bus_clk,
  input  logic [BUS_WIDTH-1:0]     bus_in,
  output logic [BUS_WIDTH-1:0]     bus_out,

  // AXI4-LITE
  output logic                     cfg_clk_out,
  input  logic                     cfg_rst_n,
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

  // POWER CONTROL
  input  logic                     agg_power_good,
  output logic                     agg_isolated,

  // TEST
  input  logic                     scan_en,
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,        // top chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // CLOCKS AND RESETS
  logic cfg_clk;
  logic cfg_enable;
  logic cfg_clock_stop;
  logic core_reset_early;
  logic core_reset;
  logic cfg_reset;
  logic cfg_pending;
  logic cfg_long_stop;
  logic power_good;

  agg_clock_divider u_clock_divider (
    .core_clk(core_clk),
    .reset(cfg_clock_stop),
    .test_mode(test_mode),
    .cfg_clk(cfg_clk),
    .cfg_enable(cfg_enable)
  );

  assign cfg_clk_out = cfg_clk;

  agg_reset_control u_reset_control (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .cfg_enable(cfg_enable),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .core_reset_early(core_reset_early),
    .core_reset(core_reset),
    .cfg_reset(cfg_reset),
    .cfg_pending(cfg_pending),
    .cfg_long_stop(cfg_long_stop),
    .cfg_clock_stop(cfg_clock_stop)
  );

  agg_sync u_power_good_sync (
    .clk(core_clk),
    .async_in(agg_power_good),
    .sync_out(power_good)
  );

  // PASSING BUS
  agg_bus_pipe u_bus_pipe (
    .bus_clk(bus_clk),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

  // CONFIGURATION
  logic power_down_request;
  logic [3:0] age_shift;
  logic [7:0] age_limit;
  logic table_request;
  logic table_write;
  logic [GROUP_W-1:0] table_group;
  logic [ENTRY_W-1:0] table_wdata;
  logic table_ack;
  logic table_error;
  logic [ENTRY_W-1:0] table_rdata;
  logic bist_request;
  logic bist_ack;
  logic bist_running;
  logic bist_done;
  logic [8*SLICES-1:0] fail_slice;
  logic [LANES-1:0] fail_table;
  logic table_clear_busy;
  logic [9:0][31:0] counts;

  logic status_open;
  logic data_open;
  logic slice_rst_n;
  logic accept_enable;
  logic boundary_reset;

  agg_axi_regs u_axi_regs (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .cfg_pending(cfg_pending),
    .cfg_long_stop(cfg_long_stop),
    .core_reset_early(core_reset_early),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .power_down_request(power_down_request),
    .age_shift(age_shift),
    .age_limit(age_limit),
    .table_request(table_request),
    .table_write(table_write),
    .table_group(table_group),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_error(table_error),
    .table_rdata(table_rdata),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .isolated(agg_isolated),
    .ready(accept_enable),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .table_clear_busy(table_clear_busy),
    .fail_slice(fail_slice),
    .fail_table(fail_table),
    .counts(counts)
  );

  // SLICE BOUNDARY SIGNALS
  logic [SLICES-1:0] req_valid;
  request_t [SLICES-1:0] req_data;
  logic [SLICES-1:0] cpl_credit;
  logic [STAMP_W-1:0] age_now;
  logic [7:0] age_limit_core;
  logic slice_bist_start;

  logic [SLICES-1:0] slice_req_credit;
  logic [SLICES-1:0] slice_cpl_valid;
  logic [SLICES-1:0][COMPLETION_W-1:0] slice_cpl_data;
  logic [SLICES-1:0] slice_drop_valid;
  logic [SLICES-1:0][CAUSE_W-1:0] slice_drop_cause;
  logic [SLICES-1:0] slice_clear_done;
  logic [SLICES-1:0] slice_bist_done;
  logic [SLICES-1:0][7:0] slice_bist_fail;
  logic [SLICES-1:0][SCAN_SLICE_CHAINS-1:0] slice_scan_out;

  logic [SLICES-1:0] req_credit_clamped;
  logic [SLICES-1:0] cpl_valid_clamped;
  logic [SLICES-1:0][COMPLETION_W-1:0] cpl_data_clamped;
  logic [SLICES-1:0] drop_valid_clamped;
  logic [SLICES-1:0][CAUSE_W-1:0] drop_cause_clamped;
  logic [SLICES-1:0] clear_done_clamped;
  logic [SLICES-1:0] bist_done_clamped;
  logic [SLICES-1:0][7:0] bist_fail_clamped;
  logic [SLICES-1:0][SCAN_SLICE_CHAINS-1:0] scan_out_clamped;

  // SLICES
  agg_slice u_slice0 (
    .core_clk(core_clk),
    .slice_rst_n(slice_rst_n),
    .req_valid(req_valid[0]),
    .req_data(req_data[0]),
    .req_credit(slice_req_credit[0]),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_data(slice_cpl_data[0]),
    .cpl_credit(cpl_credit[0]),
    .drop_valid(slice_drop_valid[0]),
    .drop_cause(slice_drop_cause[0]),
    .clear_done(slice_clear_done[0]),
    .age_now(age_now),
    .age_limit(age_limit_core),
    .bist_start(slice_bist_start),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_TOP_CHAINS + 0*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out(slice_scan_out[0])
  );

  agg_slice u_slice1 (
    .core_clk(core_clk),
    .slice_rst_n(slice_rst_n),
    .req_valid(req_valid[1]),
    .req_data(req_data[1]),
    .req_credit(slice_req_credit[1]),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_data(slice_cpl_data[1]),
    .cpl_credit(cpl_credit[1]),
    .drop_valid(slice_drop_valid[1]),
    .drop_cause(slice_drop_cause[1]),
    .clear_done(slice_clear_done[1]),
    .age_now(age_now),
    .age_limit(age_limit_core),
    .bist_start(slice_bist_start),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_TOP_CHAINS + 1*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out(slice_scan_out[1])
  );

  agg_slice u_slice2 (
    .core_clk(core_clk),
    .slice_rst_n(slice_rst_n),
    .req_valid(req_valid[2]),
    .req_data(req_data[2]),
    .req_credit(slice_req_credit[2]),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_data(slice_cpl_data[2]),
    .cpl_credit(cpl_credit[2]),
    .drop_valid(slice_drop_valid[2]),
    .drop_cause(slice_drop_cause[2]),
    .clear_done(slice_clear_done[2]),
    .age_now(age_now),
    .age_limit(age_limit_core),
    .bist_start(slice_bist_start),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_TOP_CHAINS + 2*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out(slice_scan_out[2])
  );

  agg_slice u_slice3 (
    .core_clk(core_clk),
    .slice_rst_n(slice_rst_n),
    .req_valid(req_valid[3]),
    .req_data(req_data[3]),
    .req_credit(slice_req_credit[3]),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_data(slice_cpl_data[3]),
    .cpl_credit(cpl_credit[3]),
    .drop_valid(slice_drop_valid[3]),
    .drop_cause(slice_drop_cause[3]),
    .clear_done(slice_clear_done[3]),
    .age_now(age_now),
    .age_limit(age_limit_core),
    .bist_start(slice_bist_start),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_TOP_CHAINS + 3*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out(slice_scan_out[3])
  );

  // CLAMPS
  for (genvar s = 0; s < SLICES; s++) begin : g_clamp
    agg_clamp u_clamp (
      .power_good(agg_power_good),
      .test_mode(test_mode),
      .status_open(status_open),
      .data_open(data_open),
      .req_credit(slice_req_credit[s]),
      .cpl_valid(slice_cpl_valid[s]),
      .cpl_data(slice_cpl_data[s]),
      .drop_valid(slice_drop_valid[s]),
      .drop_cause(slice_drop_cause[s]),
      .clear_done(slice_clear_done[s]),
      .bist_done(slice_bist_done[s]),
      .bist_fail(slice_bist_fail[s]),
      .scan_out(slice_scan_out[s]),
      .req_credit_clamped(req_credit_clamped[s]),
      .cpl_valid_clamped(cpl_valid_clamped[s]),
      .cpl_data_clamped(cpl_data_clamped[s]),
      .drop_valid_clamped(drop_valid_clamped[s]),
      .drop_cause_clamped(drop_cause_clamped[s]),
      .clear_done_clamped(clear_done_clamped[s]),
      .bist_done_clamped(bist_done_clamped[s]),
      .bist_fail_clamped(bist_fail_clamped[s]),
      .scan_out_clamped(scan_out_clamped[s])
    );
  end

  // SCAN
  // The top's own chains are stitched after placement, so their outputs are
  // tied off here and their inputs are left for the stitching.
  assign scan_out[SCAN_TOP_CHAINS-1:0] = '0;
  assign scan_out[SCAN_CHAINS-1:SCAN_TOP_CHAINS] = scan_out_clamped;

  // SEQUENCER
  logic [SLICES-1:0] clear_done_seen;

  agg_power_sequencer u_power_sequencer (
    .clk(core_clk),
    .reset(core_reset),
    .power_good(power_good),
    .power_down_request(power_down_request),
    .clear_done(clear_done_clamped),
    .table_ready(~table_clear_busy),
    .bist_running(bist_running | bist_request),
    .status_open(status_open),
    .data_open(data_open),
    .slice_rst_n(slice_rst_n),
    .isolated(agg_isolated),
    .clear_done_seen(clear_done_seen),
    .accept_enable(accept_enable)
  );

  assign boundary_reset = core_reset | ~data_open;

  agg_age_timer u_age_timer (
    .clk(core_clk),
    .reset(core_reset),
    .age_shift(age_shift),
    .age_limit(age_limit),
    .age_now(age_now),
    .age_limit_core(age_limit_core)
  );

  // LANES
  logic [LANES-1:0] in_valid;
  logic [LANES-1:0] in_ready;
  logic [LANES-1:0][CONTRIB_W-1:0] in_data;
  logic table_claim;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0][7:0] lane_address;
  logic [LANES-1:0][127:0] lane_word;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][1:0] head_slice;
  request_t [LANES-1:0] head_request;
  logic [LANES-1:0] head_grant;
  logic [LANES-1:0] accepted;
  logic [LANES-1:0] drop_unknown_group;
  logic [LANES-1:0] drop_floor_stale;

  assign in_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign in_data = {in3_data, in2_data, in1_data, in0_data};
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];
  assign in2_ready = in_ready[2];
  assign in3_ready = in_ready[3];

  // Lanes 2 and 3 hold the upper half of their table address while idle, the part of review finding
  // S3 that release 1.5's spare cells can make.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    agg_ingress #(.HELD_ADDRESS_BITS(l >= 2 ? 4 : 0)) u_ingress (
      .clk(core_clk),
      .reset(boundary_reset),
      .accept_enable(accept_enable),
      .in_valid(in_valid[l]),
      .in_ready(in_ready[l]),
      .in_data(in_data[l]),
      .table_claim(table_claim),
      .table_read(lane_read[l]),
      .table_address(lane_address[l]),
      .table_word(lane_word[l]),
      .head_valid(head_valid[l]),
      .head_slice(head_slice[l]),
      .head_request(head_request[l]),
      .head_grant(head_grant[l]),
      .accepted(accepted[l]),
      .drop_unknown_group(drop_unknown_group[l]),
      .drop_floor_stale(drop_floor_stale[l])
    );
  end

  // GROUP TABLE
  logic table_bist_start;
  logic table_bist_done;
  logic [LANES-1:0] table_bist_fail;

  agg_group_table u_group_table (
    .clk(core_clk),
    .reset(core_reset),
    .lane_read(lane_read),
    .lane_address(lane_address),
    .lane_word(lane_word),
    .claim(table_claim),
    .access_request(table_request),
    .access_write(table_write),
    .access_group(table_group),
    .access_wdata(table_wdata),
    .access_ack(table_ack),
    .access_error(table_error),
    .access_rdata(table_rdata),
    .bist_start(table_bist_start),
    .bist_done(table_bist_done),
    .bist_fail(table_bist_fail),
    .clear_busy(table_clear_busy)
  );

  // STEERING
  agg_steer u_steer (
    .clk(core_clk),
    .reset(boundary_reset),
    .head_valid(head_valid),
    .head_slice(head_slice),
    .head_request(head_request),
    .head_grant(head_grant),
    .req_credit(req_credit_clamped),
    .req_valid(req_valid),
    .req_data(req_data)
  );

  // COMPLETIONS
  logic [SLICES-1:0] drop_event;
  logic [SLICES-1:0][CAUSE_W-1:0] drop_event_cause;
  logic completed;
  logic abandoned;

  agg_completion_merge u_completion_merge (
    .clk(core_clk),
    .reset(core_reset),
    .boundary_reset(boundary_reset),
    .power_good(power_good),
    .data_open(data_open),
    .cpl_valid(cpl_valid_clamped),
    .cpl_data(cpl_data_clamped),
    .cpl_credit(cpl_credit),
    .drop_valid(drop_valid_clamped),
    .drop_cause(drop_cause_clamped),
    .drop_event(drop_event),
    .drop_event_cause(drop_event_cause),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .completed(completed),
    .abandoned(abandoned)
  );

  // MEMORY TEST
  agg_bist_control u_bist_control (
    .clk(core_clk),
    .reset(core_reset),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .power_good(power_good),
    .data_open(data_open),
    .slice_bist_start(slice_bist_start),
    .slice_bist_done(bist_done_clamped),
    .slice_bist_fail(bist_fail_clamped),
    .slice_clear_done(clear_done_seen),
    .table_bist_start(table_bist_start),
    .table_bist_done(table_bist_done),
    .table_bist_fail(table_bist_fail),
    .running(bist_running),
    .done(bist_done),
    .fail_slice(fail_slice),
    .fail_table(fail_table)
  );

  // COUNTERS
  agg_counters u_counters (
    .clk(core_clk),
    .reset(core_reset),
    .accepted(accepted),
    .unknown_group(drop_unknown_group),
    .floor_stale(drop_floor_stale),
    .completed(completed),
    .abandoned(abandoned),
    .drop_valid(drop_event),
    .drop_cause(drop_event_cause),
    .counts(counts)
  );

endmodule
