# STAGE TIMING AND AREA
# Setup is read at SS and hold at FF. The variable stage names the files.
set report_dir $::env(REPORTS)
file mkdir $report_dir

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -format end > $report_dir/${stage}_setup_endpoints.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -format end > $report_dir/${stage}_hold_endpoints.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold_paths.rpt
report_clock_skew -scenes ss -digits 1 > $report_dir/${stage}_skew.rpt
report_clock_skew -hold -scenes ff -digits 1 >> $report_dir/${stage}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt
report_design_area > $report_dir/${stage}_area.rpt

set summary [open $report_dir/${stage}_summary.rpt w]
puts $summary "setup wns [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]]"
puts $summary "hold wns [format %.1f [worst_slack -min]] tns [format %.1f [total_negative_slack -min]]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
puts "stage $stage: [exec cat $report_dir/${stage}_summary.rpt]"
