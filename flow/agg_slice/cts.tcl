set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/corners.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $flow_dir/common/design.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK TREE SETTINGS
set macro_masters fakeregfile_128x64
set max_skew 25

source $flow_dir/common/cts.tcl
