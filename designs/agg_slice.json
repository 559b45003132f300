{
  "top": "agg_slice",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/agg_secded_enc.sv",
    "rtl/agg_secded_dec.sv",
    "rtl/agg_clock_gate.sv",
    "rtl/agg_sram_1r1w_128x64.sv",
    "rtl/agg_slot_banks.sv",
    "rtl/agg_slot_pipe.sv",
    "rtl/agg_scanner.sv",
    "rtl/agg_request_fifo.sv",
    "rtl/agg_completion_queue.sv",
    "rtl/agg_slot_clear.sv",
    "rtl/agg_slice_bist.sv",
    "rtl/agg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "slice_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aqaba_agg_tb",
    "files": [
      "rtl/agg_sync.sv",
      "rtl/agg_clock_gate.sv",
      "rtl/agg_clock_divider.sv",
      "rtl/agg_reset_control.sv",
      "rtl/agg_bus_pipe.sv",
      "rtl/agg_sram_sp_256x128.sv",
      "rtl/agg_table_bist.sv",
      "rtl/agg_group_table.sv",
      "rtl/agg_ingress.sv",
      "rtl/agg_steer.sv",
      "rtl/agg_completion_merge.sv",
      "rtl/agg_clamp.sv",
      "rtl/agg_power_sequencer.sv",
      "rtl/agg_age_timer.sv",
      "rtl/agg_counters.sv",
      "rtl/agg_bist_control.sv",
      "rtl/agg_axi_regs.sv",
      "rtl/aqaba_agg.sv",
      "tests/models/agg_macro_fault_pkg.sv",
      "tests/models/fakeram_256x128.v",
      "tests/models/fakeregfile_128x64.v",
      "tests/bench/agg_ref_pkg.sv",
      "tests/bench/aqaba_agg_tb.sv"
    ],
    "inc": ["tests/common"],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_slice",
      "+test=power_cycle",
      "+test=bist",
      "+test=boundary",
      "+test=slot_rules",
      "+test=table_write",
      "+test=scanner",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tests/bench/agg_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/agg_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
