# GLOBAL ROUTE
set report_dir $::env(REPORTS)
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The input ports get their buffers ahead of the hold repair, which then times each input with the
# buffer that it keeps. Added after it, as up to release 1.3, the repair's first buffer on each
# input stood in for the port buffer (run 080).
source $flow_dir/common/port_buffers.tcl
buffer_bare_inputs BUFx4_ASAP7_75t_R
buffer_bare_outputs BUFx4_ASAP7_75t_R
estimate_parasitics -global_routing
repair_design

# Hold is repaired up to hold_margin in every scene, and no further. Left to its default, the
# router's repair also pads ends that already meet the margin, some 1,700 buffers at the top; the
# option that stops it comes with the tool's settings (hold_repair_options). Setup is
# repaired behind the hold buffers, which took up to 35 ps of it at the top's input ports, and hold
# once more behind setup.
repair_hold $hold_margin

# An output buffer beside a gate drives the whole wire to the port. The setup repair may size it and
# change its Vt: kept at BUFx4 of RVT, it took 53 ps of the 174 ps that scan_out[22]'s path spends
# at the top, and missed the port budget by 0.31 ps (run 094). Any that the repair takes out are put
# back by buffer_bare_outputs below.
foreach name $::driver_side_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch false
}
repair_timing -setup -setup_margin 5
foreach name $::driver_side_buffers {
  set buffer [[ord::get_db_block] findInst $name]
  if {$buffer ne "NULL"} {
    $buffer setDoNotTouch true
    puts "port buffers: $name is [[$buffer getMaster] getName]"
  }
}
buffer_bare_outputs BUFx4_ASAP7_75t_R
repair_hold $hold_margin
foreach scene [get_scenes] {
  puts "groute hold wns [format %.1f [worst_slack -min -scene $scene]] at scene [get_name $scene]"
}
buffer_bare_inputs BUFx4_ASAP7_75t_R
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
set stage groute
source $flow_dir/common/stage_report.tcl

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is expected to find nothing.
set antenna_violations [check_antennas -report_file $report_dir/groute_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations on the global routes, and the kit has no diode cell"
}
write_db $::env(RESULTS)/5_1_grt.odb

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "antenna violations after detailed routing: $antenna_violations"

write_db $::env(RESULTS)/5_route.odb
