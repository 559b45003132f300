# PLACEMENT REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
source $flow_dir/common/spares.tcl
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
source $flow_dir/common/place_report.tcl
source $flow_dir/common/checks.tcl

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
