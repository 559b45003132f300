set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/technology.tcl
set hold_modes {func shift}
source $flow_dir/common/corners.tcl

# The placement is read from its DEF with the routed slice's abstract, whose metal at the ports is
# drawn as it stands, so that the ports can be reached.
read_lef $::env(SLICE_FINAL_LEF)
read_def $::env(RESULTS)/3_place.def
source $flow_dir/aqaba_agg/supply_nets.tcl
global_connect
read_modes
source $flow_dir/common/design.tcl
source $flow_dir/aqaba_agg/clamp_nets.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREE SETTINGS
# core_clk reaches the spine's registers, the tables and the four slices' clock pins, whose
# insertion delay comes from the slices' routed views, so the tree balances the slices' own
# registers against the top's. cfg_clk gets its tree below the divider's clock gate, and bus_clk
# serves the two bus stages.
set macro_masters fakeram_256x128
set max_skew 30

# The tables hang one level higher than in release 1.2, three levels above the registers' leaves,
# which clocks them 23 ps ahead of the lanes' lookup registers that take their read data at SS, where
# they were 18 ps behind (at 909 ps the read to those registers was the top's worst path, and the
# address into the tables had 74 ps to spare).
set macro_clock_levels 3

# SCAN ORDER
# Once the tree stands, each chain is regrouped by clock leaf (see scan_reorder.tcl).
source $flow_dir/common/scan_reorder.tcl
proc after_clock_tree {} {
  reorder_scan_chains $::env(RESULTS)/scan_chains.txt $::env(RESULTS)/scan_chains_cts.txt
}

source $flow_dir/common/cts.tcl

report_clock_latency -include_internal_latency > $::env(REPORTS)/cts_latency.rpt
