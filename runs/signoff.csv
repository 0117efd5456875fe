name,figure,value
mikulov_ssc,bench_cycles,77422
mikulov_ssc,bench_ksym_per_s,2502
mikulov_ssc,bench_steady_end_ns,424316
mikulov_ssc,bench_steady_start_ns,58316
mikulov_ssc,cell_area_um2,1.11547e+06
mikulov_ssc,core_area_um2,3.48053e+06
mikulov_ssc,die_area_um2,3.69109e+06
mikulov_ssc,excepted_endpoints,41171
mikulov_ssc,exceptions,20
mikulov_ssc,hold_slack_ns,0.009504
mikulov_ssc,max_delays_ns,68.75
mikulov_ssc,period_ns,6.25
mikulov_ssc,power_mw,45.88
mikulov_ssc,setup_slack_ns,0.336136
mikulov_ssc,synth_cells,39426
mikulov_ssc,timed_endpoints,125952
mikulov_ssc,wire_length_um,3.66353e+06
mikulov_ssc_eco,bench_cycles,77422
mikulov_ssc_eco,bench_ksym_per_s,2190
mikulov_ssc_eco,bench_steady_end_ns,484874
mikulov_ssc_eco,bench_steady_start_ns,66638
mikulov_ssc_eco,cell_area_um2,1.03153e+06
mikulov_ssc_eco,core_area_um2,3.48053e+06
mikulov_ssc_eco,die_area_um2,3.69109e+06
mikulov_ssc_eco,excepted_endpoints,40014
mikulov_ssc_eco,exceptions,20
mikulov_ssc_eco,hold_slack_ns,0.054241
mikulov_ssc_eco,max_delays_ns,71.426
mikulov_ssc_eco,period_ns,7.142
mikulov_ssc_eco,power_mw,39.8857
mikulov_ssc_eco,setup_slack_ns,0.512672
mikulov_ssc_eco,synth_cells,37499
mikulov_ssc_eco,timed_endpoints,122576
mikulov_ssc_eco,wire_length_um,3.30049e+06
