set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/corners.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/design.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}

source $flow_dir/common/macro_pins.tcl
block_macro_pin_edges fakeregfile_128x64
source $flow_dir/common/pin_clearance.tcl
clear_grid_at_pins {}

# ROUTE SETTINGS
set top_routing_layer M6
set hold_margin 6

source $flow_dir/common/route.tcl
