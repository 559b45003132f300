set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC)
source $flow_dir/common/design.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
# A density of 0.5 crowds fewer gcells than 0.65 over several seeds, and far less wire than a
# uniform spread. It also leaves room near the bank channels for the macro inputs' hold buffers.
# The placer leaves the netlist alone, and the placement repair below buffers on real wires.
global_placement -timing_driven -routability_driven -density 0.5 -keep_resize_below_overflow 0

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
