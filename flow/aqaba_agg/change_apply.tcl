# The changed nets take the wiring of the routing session, and nothing else changes.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set output_dir $::env(RESULTS)
read_db $output_dir/change_edit.odb
set block [ord::get_db_block]
source $flow_dir/aqaba_agg/change_wires.tcl
source $output_dir/change_routes.tcl
write_db $output_dir/5_eco.odb
