set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set hold_modes {func shift}
source $flow_dir/common/corners.tcl
read_db $::env(RESULTS)/4_cts.odb
source $flow_dir/common/design.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes

source $flow_dir/common/macro_pins.tcl
block_macro_pin_edges fakeregfile_128x64
source $flow_dir/common/pin_clearance.tcl
clear_grid_at_pins {}

# ROUTE SETTINGS
# Hold is repaired to 6 ps here and in the ECO, since flat timing of both levels reads it worse than
# the slice alone.
set top_routing_layer M6
set hold_margin 6

source $flow_dir/common/route.tcl
