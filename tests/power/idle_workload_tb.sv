// Idle workload of the power run: contributions on every lane, random data in the idle cycles between them.
module idle_workload_tb;

  // RUN SETTINGS
  int period_ps = 909;
  longint window_from_ps = 0;             // start of the activity window, from the run's command
  int window_cycles = 4000;
  int seed = 1;
  localparam int GAP_MAX = 7;             // idle cycles before a contribution, drawn from 0 to GAP_MAX
  localparam int COMPLETION_LIMIT = 300;  // core cycles from a slot's last contribution to its completion
  localparam int TAKE_LIMIT = 500;        // core cycles a lane may hold a contribution back

  // CORE CLOCK
  // Both phases are whole picoseconds (454 and 455 at the 1.1 GHz grade), so the period is exact.
  logic core_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    forever begin
      #((period_ps / 2) * 1ps) core_clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle++;

  `define AGG_BENCH_BLOCK
  `include "agg_bench.svh"
  `undef AGG_BENCH_BLOCK

  aqaba_agg u_dut (.*);

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL at %.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // A generator of the bench's own, so that the workload is the same in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % $unsigned(high - low + 1));
  endfunction

  function automatic logic [47:0] random_data();
    return {16'(random32()), random32()};
  endfunction

  // The passing bus is held still, so its stages add only their clock power.
  function automatic int unsigned bus_word();
    return 32'd0;
  endfunction

  // AXI MASTER
  // The master in agg_bench.svh comes with the netlist benches' fixed 1 ns clock, so this bench
  // writes with its own. Inputs change after a falling edge of cfg_clk_out only.
  localparam int AXI_TIMEOUT = 2000;      // core cycles

  task automatic write_ok(logic [12:0] address, logic [31:0] data);
    longint limit;
    bit address_done;
    bit data_done;
    limit = cycle + AXI_TIMEOUT;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge cfg_clk_out);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      bit address_taken;
      bit data_taken;
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge cfg_clk_out);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (cycle > limit) begin
        fail($sformatf("write of 0x%03h not taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge cfg_clk_out);
      if (cycle > limit) begin
        fail($sformatf("write of 0x%03h got no response", address));
        return;
      end
    end
    if (s_axi_bresp !== OKAY)
      fail($sformatf("write of %08h to 0x%03h answered %b", data, address, s_axi_bresp));
    @(negedge cfg_clk_out);
  endtask

  // GROUPS
  // Lane l feeds groups 100 + 4l and 164 + 4l in turn, one batch at a time. They lie in table words
  // 25 + l and 41 + l, so the table address moves at each change of batch. Each group has 16 slots
  // of two contributions from lane base 64 * (4l + j) + l.
  localparam int SIZE = 2;
  localparam int WINDOW_LOG2 = 4;

  function automatic int lane_group(int lane, int index);
    return 100 + 4 * lane + 64 * index;
  endfunction

  function automatic int lane_base(int lane, int index);
    return 64 * (4 * lane + index) + lane;
  endfunction

  function automatic logic [31:0] group_entry(int base);
    return {1'b1, 6'(SIZE - 1), 11'(base), 4'(WINDOW_LOG2), 8'd0, 1'b0, 1'b0};
  endfunction

  function automatic logic [95:0] completion(int slot, int group, int epoch);
    return {2'd0, 11'(slot), 10'(group), 8'(epoch), 1'b0, 64'h3};
  endfunction

  // LANES
  bit configured = 1'b0;
  bit window_open = 1'b0;
  longint expected [logic [95:0]];        // completion -> cycle of the slot's last contribution
  int accepted [4] = '{0, 0, 0, 0};
  int window_accepted [4] = '{0, 0, 0, 0};
  int window_idle [4] = '{0, 0, 0, 0};
  int epoch [1024];

  // Called just after a falling edge: one cycle of random data with in_valid low.
  task automatic idle_cycle(int lane);
    in_valid[lane] = 1'b0;
    in_data[lane] = random_data();
    if (window_open)
      window_idle[lane]++;
    @(negedge core_clk);
  endtask

  // The contribution is taken at the rising edge after a falling edge that shows in*_ready high.
  task automatic contribute(int lane, logic [47:0] word);
    longint limit;
    limit = cycle + TAKE_LIMIT;
    in_data[lane] = word;
    in_valid[lane] = 1'b1;
    while (in_ready[lane] !== 1'b1) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("lane %0d never took its contribution", lane));
        break;
      end
    end
    @(negedge core_clk);
    accepted[lane]++;
    if (window_open)
      window_accepted[lane]++;
  endtask

  task automatic run_lane(int lane);
    int batch;
    batch = 0;
    while (!configured)
      idle_cycle(lane);
    forever begin
      int index;
      int group;
      index = batch % 2;
      group = lane_group(lane, index);
      epoch[group] = (epoch[group] + 1) % 256;
      for (int port = 0; port < SIZE; port++)
        for (int sequence_number = 0; sequence_number < 16; sequence_number++) begin
          repeat (random_range(0, GAP_MAX))
            idle_cycle(lane);
          contribute(lane, {10'(group), 24'(sequence_number), 6'(port), 8'(epoch[group])});
          if (port == SIZE - 1)
            expected[completion(lane_base(lane, index) + sequence_number, group, epoch[group])] = cycle;
        end
      batch++;
    end
  endtask

  // COMPLETIONS
  int completions = 0;
  int window_completions = 0;

  initial
    forever begin
      @(negedge core_clk);
      if (out_valid === 1'b1 && out_ready) begin
        if ($isunknown(out_data))
          fail("out_data unknown while out_valid is high");
        else if (!expected.exists(out_data))
          fail($sformatf("unexpected completion %h", out_data));
        else
          expected.delete(out_data);
        completions++;
        if (window_open)
          window_completions++;
      end
    end

  // TABLE ADDRESS PINS
  // Lane l's address reaches table copy l whenever the table is idle. Each bit that differs between
  // two falling edges counts one toggle, so glitches inside a cycle are not counted.
  wire [7:0] address_pins [4];
  assign address_pins[0] = u_dut.\u_group_table.g_copy[0].u_ram.u_macro .addr_in;
  assign address_pins[1] = u_dut.\u_group_table.g_copy[1].u_ram.u_macro .addr_in;
  assign address_pins[2] = u_dut.\u_group_table.g_copy[2].u_ram.u_macro .addr_in;
  assign address_pins[3] = u_dut.\u_group_table.g_copy[3].u_ram.u_macro .addr_in;

  int address_toggles [4] = '{0, 0, 0, 0};
  int address_changes [4] = '{0, 0, 0, 0};  // cycles in which the address moved
  int address_unknown [4] = '{0, 0, 0, 0};  // cycles with an unknown address bit

  initial begin
    logic [7:0] last [4];
    forever begin
      @(negedge core_clk);
      for (int lane = 0; lane < 4; lane++) begin
        if (window_open) begin
          if ($isunknown(address_pins[lane]) || $isunknown(last[lane]))
            address_unknown[lane]++;
          else if (address_pins[lane] != last[lane]) begin
            address_toggles[lane] += $countones(address_pins[lane] ^ last[lane]);
            address_changes[lane]++;
          end
        end
        last[lane] = address_pins[lane];
      end
    end
  end

  // SEQUENCE
  // The window opens a quarter period after a falling edge and closes at the run's end, exactly
  // window_cycles periods later.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (!$value$plusargs("window_from_ps=%d", window_from_ps))
      $fatal(1, "no +window_from_ps");
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    void'(random32());
    for (int group = 0; group < 1024; group++)
      epoch[group] = 0;
    netlist_rail_pkg::vdd_agg_on = 1'b1;
    agg_power_good = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      fork
        automatic int index = lane;
        run_lane(index);
      join_none
    fork
      begin
        #(window_from_ps * 1ps);
        window_open = 1'b1;
        if (!configured)
          fail("the window opened before the group table was written");
        $display("FIGURE window_start %0d cycles, %.3f ns", cycle, $realtime);
      end
    join_none

    repeat (20) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 2; index++)
        write_ok(TABLE_BASE + 13'(4 * lane_group(lane, index)), group_entry(lane_base(lane, index)));
    configured = 1'b1;
    $display("FIGURE configured %0d cycles", cycle);

    wait (window_open);
    #(longint'(window_cycles) * period_ps * 1ps);
    finish_run();
  end

  // END OF RUN
  task automatic finish_run();
    int late;
    int total_toggles;
    late = 0;
    foreach (expected[word])
      if (cycle - expected[word] > COMPLETION_LIMIT)
        late++;
    if (late != 0)
      fail($sformatf("%0d completions missing over %0d cycles after their slot filled", late, COMPLETION_LIMIT));
    if (window_completions == 0)
      fail("no completion in the window");
    if (bus_words < 100)
      fail($sformatf("only %0d bus words checked", bus_words));

    $display("FIGURE window_end %0d cycles, %.3f ns", cycle, $realtime);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE contributions %0d, %0d in the window", accepted.sum(), window_accepted.sum());
    $display("FIGURE completions %0d, %0d in the window", completions, window_completions);
    total_toggles = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("FIGURE lane %0d: %0d contributions, %0d idle cycles in the window", lane, window_accepted[lane],
               window_idle[lane]);
      $display("FIGURE lane %0d table address: %0d toggles, %0d cycles with a change, %0d cycles unknown",
               lane, address_toggles[lane], address_changes[lane], address_unknown[lane]);
      total_toggles += address_toggles[lane];
      if (address_unknown[lane] != 0)
        fail($sformatf("lane %0d's table address unknown in %0d cycles of the window", lane, address_unknown[lane]));
    end
    $display("FIGURE table address toggles %0d", total_toggles);
    $fflush();
    if (errors != 0)
      $fatal(1, "%0d checks failed", errors);
    $display("IDLE WORKLOAD PASS");
    $finish;
  endtask

endmodule
