set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set hold_modes {func shift}
source $flow_dir/common/corners.tcl
# As in route.tcl
set hold_allowance {cfg_clk core_clk 12}

# As in route.tcl
set input_hold_allowance {{in*_data[*] in*_valid} 10}
read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
source $flow_dir/common/design.tcl
source $flow_dir/aqaba_agg/clamp_nets.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal M2-M7 -clock M4-M7

set hold_margin 2
set top_routing_layer M7
source $flow_dir/common/eco.tcl
