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

source $flow_dir/common/place.tcl
