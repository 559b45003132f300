set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set hold_modes {func shift}
source $flow_dir/common/corners.tcl
read_db $::env(RESULTS)/4_cts.odb
source $flow_dir/common/design.tcl
source $flow_dir/aqaba_agg/clamp_nets.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes

source $flow_dir/common/macro_pins.tcl
block_macro_pin_edges fakeram_256x128
source $flow_dir/common/pin_clearance.tcl
clear_grid_at_pins agg_slice 0

# The forwarded clock leaves through a buffer of its own rather than straight from its clock gate.
source $flow_dir/common/port_buffers.tcl
buffer_output_port cfg_clk_out BUFx4_ASAP7_75t_R

# ROUTE SETTINGS
set top_routing_layer M7
set hold_margin 4

source $flow_dir/common/route.tcl
