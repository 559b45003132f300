# PLACED TIMING AND AREA
set report_dir $::env(REPORTS)
file mkdir $report_dir

report_worst_slack -max -digits 1 > $report_dir/place_wns.rpt
report_tns -digits 1 > $report_dir/place_tns.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 -format end > $report_dir/place_core_clk_endpoints.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_core_clk_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end \
  > $report_dir/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt
report_design_area > $report_dir/place_area.rpt
check_setup -verbose > $report_dir/place_check_setup.rpt
