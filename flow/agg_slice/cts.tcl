set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/corners.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $flow_dir/common/design.tcl
source $flow_dir/common/macro_clocks.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK TREE
set detached [detach_macro_clocks fakeregfile_128x64]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 25
attach_macro_clocks $detached BUFx12f_ASAP7_75t_R

# The port budgets count from the registers' mean clock arrival, which exists only behind the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
# Hold is repaired at FF with 6 ps in hand, which flat timing of both levels reads worse than the
# slice alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set stage cts
source $flow_dir/common/stage_report.tcl

write_db $::env(RESULTS)/4_cts.odb
