name,figure,value
agg_slice,bench_latency_cycles,13
agg_slice,bench_slice_rate_permille,1000
agg_slice,cell_area_um2,2239.11
agg_slice,core_area_um2,8513.95
agg_slice,die_area_um2,8513.95
agg_slice,excepted_endpoints,0
agg_slice,exceptions,2
agg_slice,hold_slack_ns,0.006449
agg_slice,period_ns,0.909
agg_slice,power_mw,31.524
agg_slice,setup_slack_ns,0.037875
agg_slice,synth_cells,12525
agg_slice,timed_endpoints,13296
agg_slice,wire_length_um,117994
aqaba_agg,bench_latency_cycles,13
aqaba_agg,bench_slice_rate_permille,1000
aqaba_agg,cell_area_um2,4440.3
aqaba_agg,core_area_um2,34809.9
aqaba_agg,die_area_um2,58701.6
aqaba_agg,excepted_endpoints,1876
aqaba_agg,exceptions,9
aqaba_agg,hold_slack_ns,0.003687
aqaba_agg,max_delays_ns,10.909
aqaba_agg,period_ns,0.909
aqaba_agg,power_mw,167.783
aqaba_agg,setup_slack_ns,0.026216
aqaba_agg,synth_cells,19633
aqaba_agg,timed_endpoints,29061
aqaba_agg,wire_length_um,444315
