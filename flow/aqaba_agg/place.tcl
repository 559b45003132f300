set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC)
source $flow_dir/common/design.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The placer's own buffering on a rough placement added 12,000 buffers here, which took the top near
# its cell ceiling. With the netlist left alone until the placement repair below, 3,700 cells were
# added for 64 ps less slack.
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0

# SCAN CHAINS
source $flow_dir/common/scan_stitch.tcl

# PLACEMENT REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
source $flow_dir/common/place_report.tcl
source $flow_dir/common/checks.tcl

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
