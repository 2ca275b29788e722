name,figure,value
passaic_mfr,bench_lanes,6
passaic_mfr,bench_latency_cycles,2068
passaic_mfr,bench_mbist_end_ns,237091
passaic_mfr,bench_mbist_start_ns,59928
passaic_mfr,bench_peak_end_ns,984630
passaic_mfr,bench_peak_start_ns,76455
passaic_mfr,bench_snapshot_cycles,2048
passaic_mfr,cell_area_um2,504361
passaic_mfr,core_area_um2,3.01583e+06
passaic_mfr,die_area_um2,3.17016e+06
passaic_mfr,excepted_endpoints,7948
passaic_mfr,exceptions,12
passaic_mfr,hold_slack_ns,0.124582
passaic_mfr,idle_latency_margin_cycles,20
passaic_mfr,max_delays_ns,8.695
passaic_mfr,period_ns,8.695
passaic_mfr,power_mw,48.0264
passaic_mfr,setup_slack_ns,0.93745
passaic_mfr,snapshot_work_cycles,12288
passaic_mfr,synth_cells,25763
passaic_mfr,timed_endpoints,40495
passaic_mfr,wire_length_um,2.09029e+06
passaic_mfr_125,bench_lanes,6
passaic_mfr_125,bench_latency_cycles,2068
passaic_mfr_125,bench_mbist_end_ns,218252
passaic_mfr_125,bench_mbist_start_ns,55328
passaic_mfr_125,bench_peak_end_ns,905960
passaic_mfr_125,bench_peak_start_ns,70376
passaic_mfr_125,bench_snapshot_cycles,2048
passaic_mfr_125,cell_area_um2,504361
passaic_mfr_125,core_area_um2,3.01583e+06
passaic_mfr_125,die_area_um2,3.17016e+06
passaic_mfr_125,excepted_endpoints,7948
passaic_mfr_125,exceptions,12
passaic_mfr_125,hold_slack_ns,0.124582
passaic_mfr_125,idle_latency_margin_cycles,20
passaic_mfr_125,max_delays_ns,8
passaic_mfr_125,period_ns,8
passaic_mfr_125,power_mw,52.211
passaic_mfr_125,setup_slack_ns,0.242451
passaic_mfr_125,snapshot_work_cycles,12288
passaic_mfr_125,snapshots_per_second,61035.2
passaic_mfr_125,synth_cells,25763
passaic_mfr_125,timed_endpoints,40495
passaic_mfr_125,wire_length_um,2.09029e+06
passaic_mfr_125_eco,bench_lanes,6
passaic_mfr_125_eco,bench_latency_cycles,2068
passaic_mfr_125_eco,bench_mbist_end_ns,218252
passaic_mfr_125_eco,bench_mbist_start_ns,55328
passaic_mfr_125_eco,bench_peak_end_ns,905960
passaic_mfr_125_eco,bench_peak_start_ns,70376
passaic_mfr_125_eco,bench_snapshot_cycles,2048
passaic_mfr_125_eco,cell_area_um2,504672
passaic_mfr_125_eco,core_area_um2,3.01583e+06
passaic_mfr_125_eco,die_area_um2,3.17016e+06
passaic_mfr_125_eco,excepted_endpoints,7952
passaic_mfr_125_eco,exceptions,12
passaic_mfr_125_eco,hold_slack_ns,0.123851
passaic_mfr_125_eco,idle_latency_margin_cycles,20
passaic_mfr_125_eco,max_delays_ns,8
passaic_mfr_125_eco,period_ns,8
passaic_mfr_125_eco,power_mw,52.2271
passaic_mfr_125_eco,setup_slack_ns,0.242357
passaic_mfr_125_eco,snapshot_work_cycles,12288
passaic_mfr_125_eco,snapshots_per_second,61035.2
passaic_mfr_125_eco,synth_cells,25795
passaic_mfr_125_eco,timed_endpoints,40515
passaic_mfr_125_eco,wire_length_um,2.09366e+06
passaic_mfr_eco,bench_lanes,6
passaic_mfr_eco,bench_latency_cycles,2068
passaic_mfr_eco,bench_mbist_end_ns,237091
passaic_mfr_eco,bench_mbist_start_ns,59928
passaic_mfr_eco,bench_peak_end_ns,984630
passaic_mfr_eco,bench_peak_start_ns,76455
passaic_mfr_eco,bench_snapshot_cycles,2048
passaic_mfr_eco,cell_area_um2,504672
passaic_mfr_eco,core_area_um2,3.01583e+06
passaic_mfr_eco,die_area_um2,3.17016e+06
passaic_mfr_eco,excepted_endpoints,7952
passaic_mfr_eco,exceptions,12
passaic_mfr_eco,hold_slack_ns,0.123851
passaic_mfr_eco,idle_latency_margin_cycles,20
passaic_mfr_eco,max_delays_ns,8.695
passaic_mfr_eco,period_ns,8.695
passaic_mfr_eco,power_mw,48.0413
passaic_mfr_eco,setup_slack_ns,0.937357
passaic_mfr_eco,snapshot_work_cycles,12288
passaic_mfr_eco,synth_cells,25795
passaic_mfr_eco,timed_endpoints,40515
passaic_mfr_eco,wire_length_um,2.09366e+06
