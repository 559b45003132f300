name,figure,value
agg_slice,bench_aged_burst_lane_permille,486
agg_slice,bench_aged_burst_worst_cycles,1494
agg_slice,bench_latency_cycles,13
agg_slice,bench_ready_after_release_cycles,146
agg_slice,bench_slice_rate_permille,1000
agg_slice,cell_area_um2,2237.1
agg_slice,core_area_um2,8513.95
agg_slice,die_area_um2,8513.95
agg_slice,excepted_endpoints,0
agg_slice,exceptions,2
agg_slice,hold_slack_ns,0.005841
agg_slice,period_ns,0.909
agg_slice,power_mw,31.5813
agg_slice,setup_slack_ns,0.051889
agg_slice,synth_cells,12483
agg_slice,timed_endpoints,13336
agg_slice,wire_length_um,113029
aqaba_agg,bench_aged_burst_lane_permille,486
aqaba_agg,bench_aged_burst_worst_cycles,1494
aqaba_agg,bench_latency_cycles,13
aqaba_agg,bench_ready_after_release_cycles,146
aqaba_agg,bench_slice_rate_permille,1000
aqaba_agg,cell_area_um2,4470.37
aqaba_agg,core_area_um2,34809.9
aqaba_agg,die_area_um2,58701.6
aqaba_agg,excepted_endpoints,1872
aqaba_agg,exceptions,9
aqaba_agg,hold_slack_ns,0.003407
aqaba_agg,max_delays_ns,10.909
aqaba_agg,period_ns,0.909
aqaba_agg,power_mw,167.998
aqaba_agg,setup_slack_ns,0.026445
aqaba_agg,synth_cells,19536
aqaba_agg,timed_endpoints,29095
aqaba_agg,wire_length_um,442672
