# SPARES
# dont_touch is kept in the database alone, and the top reads its placement from DEF, so the spare
# gates, their ties and the tie nets are marked again ahead of the tree, which would otherwise split
# the ties' fanout. The flops follow behind the tree, since a tree builder may refuse to move a
# dont_touch clock pin.
set spare_flops {}
set spare_gates {}
foreach cell [get_cells -quiet spare_*] {
  if {[string match *_flop [get_full_name $cell]]} {
    lappend spare_flops $cell
  } else {
    lappend spare_gates $cell
  }
}
if {[llength $spare_gates] > 0} {
  set_dont_touch $spare_gates
  set_dont_touch [get_nets spare_*_tielo*]
}

# CLOCK TREE
source $flow_dir/common/macro_clocks.tcl
set detached [detach_macro_clocks $macro_masters]
set detached_gates [detach_macro_clock_gates $macro_masters]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew $max_skew
if {![info exists macro_clock_levels]} {
  set macro_clock_levels 2
}
attach_macro_clocks $detached $macro_clock_levels BUFx12f_ASAP7_75t_R
attach_macro_clock_gates $detached_gates 3 BUFx12f_ASAP7_75t_R
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}

# The spare flops, now on the tree, are kept like the other spares.
if {[llength $spare_flops] > 0} {
  set_dont_touch $spare_flops
}

# The port budgets count from the registers' mean clock arrival, which exists only behind the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes

# REPAIR
# Hold is left to the global routes. Here the forwarded clock still leaves the divider's gate
# without its port buffer, and the input ports have none yet, so hold read 30 to 45 ps short at
# the AXI inputs, where the repair put some 430 buffers that the sign-off did not need.
repair_design
repair_timing -setup -setup_margin 10
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set stage cts
source $flow_dir/common/stage_report.tcl

write_db $::env(RESULTS)/4_cts.odb
