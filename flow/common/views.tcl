# VIEWS OF THE ROUTED LEVEL
# One session a corner, from the SDC without set_driving_cell (ABSTRACT_SDC), on extracted wires.
# A level that holds hardened blocks reads their view of the same corner from BLOCK_LIB.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/design.tcl
set design [[ord::get_db_block] getName]
set view [string tolower $corner]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final_$view.spef
read_spef $::env(RESULTS)/6_final_$view.spef
write_timing_model -library_name ${design}_$view -cell_name $design $::env(RESULTS)/6_final_$view.lib
# ABSTRACT_OPTIONS chooses how the abstract draws the level's own metal. The edge rails' via stacks
# stand 23 nm beyond the outline, so an abstract that blocks whole layers also covers the ports.
if {$corner eq "SS"} {
  write_abstract_lef {*}$::env(ABSTRACT_OPTIONS) $::env(RESULTS)/6_final.lef
}
