// Isolation of one slice's outputs on the always-on rail.
module agg_clamp
  import agg_pkg::*;
(
  input  logic                    power_good,     // raw pin, not synchronized
  input  logic                    test_mode,
  input  logic                    status_open,
  input  logic                    data_open,

  // SLICE SIDE
  input  logic                    req_credit,
  input  logic                    cpl_valid,
  input  logic [COMPLETION_W-1:0] cpl_data,
  input  logic                    drop_valid,
  input  logic [CAUSE_W-1:0]      drop_cause,
  input  logic                    clear_done,
  input  logic                    bist_done,
  input  logic [7:0]              bist_fail,
  input  logic [SCAN_SLICE_CHAINS-1:0] scan_out,

  // TOP SIDE
  output logic                    req_credit_clamped,
  output logic                    cpl_valid_clamped,
  output logic [COMPLETION_W-1:0] cpl_data_clamped,
  output logic                    drop_valid_clamped,
  output logic [CAUSE_W-1:0]      drop_cause_clamped,
  output logic                    clear_done_clamped,
  output logic                    bist_done_clamped,
  output logic [7:0]              bist_fail_clamped,
  output logic [SCAN_SLICE_CHAINS-1:0] scan_out_clamped
);

  // Kept as nets, so that each clamped output is one AND gate behind its slice pin and the UPF's
  // isolation signals exist in the netlist.
  (* keep *) logic status_enable;
  (* keep *) logic data_enable;

  // The raw power-good closes both groups in the cycle it falls, and in test
  // mode no register takes part in the enable.
  assign status_enable = power_good & (test_mode | status_open);
  assign data_enable = power_good & (test_mode | data_open);

  // STATUS GROUP
  assign clear_done_clamped = clear_done & status_enable;
  assign bist_done_clamped = bist_done & status_enable;
  assign bist_fail_clamped = bist_fail & {8{status_enable}};
  assign scan_out_clamped = scan_out & {SCAN_SLICE_CHAINS{status_enable}};

  // DATA GROUP
  assign req_credit_clamped = req_credit & data_enable;
  assign cpl_valid_clamped = cpl_valid & data_enable;
  assign cpl_data_clamped = cpl_data & {COMPLETION_W{data_enable}};
  assign drop_valid_clamped = drop_valid & data_enable;
  assign drop_cause_clamped = drop_cause & {CAUSE_W{data_enable}};

endmodule
