set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
read_db $::env(RESULTS)/3_place.odb

# The views are written from the SDC without its set_driving_cell lines, since the timing model would
# otherwise count the clock port's driver into every arc. Each corner's view comes from a session
# that loads that corner alone, so it carries its own clock-to-output.
read_sdc $::env(ABSTRACT_SDC)
source $flow_dir/common/design.tcl
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name agg_slice_$view -cell_name agg_slice $::env(RESULTS)/agg_slice_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/agg_slice.lef
}
