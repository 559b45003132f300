# FILL
# Every gap in the rows gets a filler, as the sign-off's DRC asks. Decap cells are left out, since
# after routing their shapes can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

# CHECKS
set report_dir $::env(REPORTS)
set antenna_violations [check_antennas -report_file $report_dir/final_antennas.rpt]
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
puts "final antenna violations: $antenna_violations"

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# EXTRACTED TIMING
# The timer reads the extraction only through SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef
set stage final
source $flow_dir/common/stage_report.tcl

# UTILIZATION
# Standard cells and taps without fillers, and the macros, over the core
set cell_area 0
set macro_area 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set summary [open $report_dir/final_summary.rpt a]
puts $summary [format "cells %d without fillers, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
