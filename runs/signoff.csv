name,figure,value
passaic_mfr,bench_lanes,6
passaic_mfr,bench_latency_cycles,2068
passaic_mfr,bench_mbist_end_ns,237091
passaic_mfr,bench_mbist_start_ns,59928
passaic_mfr,bench_peak_end_ns,984630
passaic_mfr,bench_peak_start_ns,76455
passaic_mfr,bench_snapshot_cycles,2048
passaic_mfr,cell_area_um2,499424
passaic_mfr,core_area_um2,3.01583e+06
passaic_mfr,die_area_um2,3.17016e+06
passaic_mfr,excepted_endpoints,7948
passaic_mfr,exceptions,12
passaic_mfr,hold_slack_ns,0.105957
passaic_mfr,idle_latency_margin_cycles,20
passaic_mfr,max_delays_ns,8.695
passaic_mfr,period_ns,8.695
passaic_mfr,power_mw,47.8099
passaic_mfr,setup_slack_ns,0.854062
passaic_mfr,snapshot_work_cycles,12288
passaic_mfr,synth_cells,25671
passaic_mfr,timed_endpoints,40495
passaic_mfr,wire_length_um,2.06359e+06
