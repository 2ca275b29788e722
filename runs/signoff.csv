name,figure,value
passaic_mfr,bench_lanes,6
passaic_mfr,bench_latency_cycles,2068
passaic_mfr,bench_mbist_end_ns,237091
passaic_mfr,bench_mbist_start_ns,59928
passaic_mfr,bench_peak_end_ns,984630
passaic_mfr,bench_peak_start_ns,76455
passaic_mfr,bench_snapshot_cycles,2048
passaic_mfr,cell_area_um2,502850
passaic_mfr,core_area_um2,3.01583e+06
passaic_mfr,die_area_um2,3.17016e+06
passaic_mfr,excepted_endpoints,7962
passaic_mfr,exceptions,12
passaic_mfr,hold_slack_ns,0.110708
passaic_mfr,idle_latency_margin_cycles,20
passaic_mfr,max_delays_ns,8.695
passaic_mfr,period_ns,8.695
passaic_mfr,power_mw,38.2602
passaic_mfr,setup_slack_ns,1.09801
passaic_mfr,snapshot_work_cycles,12288
passaic_mfr,synth_cells,23654
passaic_mfr,timed_endpoints,41193
passaic_mfr,wire_length_um,2.10475e+06
passaic_mfr_125,bench_lanes,6
passaic_mfr_125,bench_latency_cycles,2068
passaic_mfr_125,bench_mbist_end_ns,218252
passaic_mfr_125,bench_mbist_start_ns,55328
passaic_mfr_125,bench_peak_end_ns,905960
passaic_mfr_125,bench_peak_start_ns,70376
passaic_mfr_125,bench_snapshot_cycles,2048
passaic_mfr_125,cell_area_um2,502850
passaic_mfr_125,core_area_um2,3.01583e+06
passaic_mfr_125,die_area_um2,3.17016e+06
passaic_mfr_125,excepted_endpoints,7962
passaic_mfr_125,exceptions,12
passaic_mfr_125,hold_slack_ns,0.110708
passaic_mfr_125,idle_latency_margin_cycles,20
passaic_mfr_125,max_delays_ns,8
passaic_mfr_125,period_ns,8
passaic_mfr_125,power_mw,41.5895
passaic_mfr_125,setup_slack_ns,0.403012
passaic_mfr_125,snapshot_work_cycles,12288
passaic_mfr_125,snapshots_per_second,61035.2
passaic_mfr_125,synth_cells,23654
passaic_mfr_125,timed_endpoints,41193
passaic_mfr_125,wire_length_um,2.10475e+06
passaic_mfr_compact,bench_lanes,6
passaic_mfr_compact,bench_latency_cycles,2068
passaic_mfr_compact,bench_mbist_end_ns,237091
passaic_mfr_compact,bench_mbist_start_ns,59928
passaic_mfr_compact,bench_peak_end_ns,984630
passaic_mfr_compact,bench_peak_start_ns,76455
passaic_mfr_compact,bench_snapshot_cycles,2048
passaic_mfr_compact,cell_area_um2,502729
passaic_mfr_compact,core_area_um2,2.55197e+06
passaic_mfr_compact,die_area_um2,2.69417e+06
passaic_mfr_compact,excepted_endpoints,7952
passaic_mfr_compact,exceptions,12
passaic_mfr_compact,hold_slack_ns,0.099937
passaic_mfr_compact,idle_latency_margin_cycles,20
passaic_mfr_compact,max_delays_ns,8.695
passaic_mfr_compact,period_ns,8.695
passaic_mfr_compact,power_mw,38.6394
passaic_mfr_compact,setup_slack_ns,1.02154
passaic_mfr_compact,snapshot_work_cycles,12288
passaic_mfr_compact,synth_cells,23671
passaic_mfr_compact,timed_endpoints,41224
passaic_mfr_compact,wire_length_um,2.1101e+06
passaic_mfr_compact_125,bench_lanes,6
passaic_mfr_compact_125,bench_latency_cycles,2068
passaic_mfr_compact_125,bench_mbist_end_ns,218252
passaic_mfr_compact_125,bench_mbist_start_ns,55328
passaic_mfr_compact_125,bench_peak_end_ns,905960
passaic_mfr_compact_125,bench_peak_start_ns,70376
passaic_mfr_compact_125,bench_snapshot_cycles,2048
passaic_mfr_compact_125,cell_area_um2,502729
passaic_mfr_compact_125,core_area_um2,2.55197e+06
passaic_mfr_compact_125,die_area_um2,2.69417e+06
passaic_mfr_compact_125,excepted_endpoints,7952
passaic_mfr_compact_125,exceptions,12
passaic_mfr_compact_125,hold_slack_ns,0.099937
passaic_mfr_compact_125,idle_latency_margin_cycles,20
passaic_mfr_compact_125,max_delays_ns,8
passaic_mfr_compact_125,period_ns,8
passaic_mfr_compact_125,power_mw,42.0025
passaic_mfr_compact_125,setup_slack_ns,0.326545
passaic_mfr_compact_125,snapshot_work_cycles,12288
passaic_mfr_compact_125,snapshots_per_second,61035.2
passaic_mfr_compact_125,synth_cells,23671
passaic_mfr_compact_125,timed_endpoints,41224
passaic_mfr_compact_125,wire_length_um,2.1101e+06
passaic_mfr_eco,bench_lanes,6
passaic_mfr_eco,bench_latency_cycles,2068
passaic_mfr_eco,bench_mbist_end_ns,237091
passaic_mfr_eco,bench_mbist_start_ns,59928
passaic_mfr_eco,bench_peak_end_ns,984630
passaic_mfr_eco,bench_peak_start_ns,76455
passaic_mfr_eco,bench_snapshot_cycles,2048
passaic_mfr_eco,cell_area_um2,502850
passaic_mfr_eco,core_area_um2,3.01583e+06
passaic_mfr_eco,die_area_um2,3.17016e+06
passaic_mfr_eco,excepted_endpoints,7934
passaic_mfr_eco,exceptions,12
passaic_mfr_eco,hold_slack_ns,0.110549
passaic_mfr_eco,idle_latency_margin_cycles,20
passaic_mfr_eco,max_delays_ns,8.695
passaic_mfr_eco,period_ns,8.695
passaic_mfr_eco,power_mw,38.2624
passaic_mfr_eco,setup_slack_ns,1.11686
passaic_mfr_eco,snapshot_work_cycles,12288
passaic_mfr_eco,synth_cells,23700
passaic_mfr_eco,timed_endpoints,41151
passaic_mfr_eco,wire_length_um,2.1057e+06
passaic_mfr_eco_125,bench_lanes,6
passaic_mfr_eco_125,bench_latency_cycles,2068
passaic_mfr_eco_125,bench_mbist_end_ns,218252
passaic_mfr_eco_125,bench_mbist_start_ns,55328
passaic_mfr_eco_125,bench_peak_end_ns,905960
passaic_mfr_eco_125,bench_peak_start_ns,70376
passaic_mfr_eco_125,bench_snapshot_cycles,2048
passaic_mfr_eco_125,cell_area_um2,502850
passaic_mfr_eco_125,core_area_um2,3.01583e+06
passaic_mfr_eco_125,die_area_um2,3.17016e+06
passaic_mfr_eco_125,excepted_endpoints,7934
passaic_mfr_eco_125,exceptions,12
passaic_mfr_eco_125,hold_slack_ns,0.110549
passaic_mfr_eco_125,idle_latency_margin_cycles,20
passaic_mfr_eco_125,max_delays_ns,8
passaic_mfr_eco_125,period_ns,8
passaic_mfr_eco_125,power_mw,41.592
passaic_mfr_eco_125,setup_slack_ns,0.421859
passaic_mfr_eco_125,snapshot_work_cycles,12288
passaic_mfr_eco_125,snapshots_per_second,61035.2
passaic_mfr_eco_125,synth_cells,23700
passaic_mfr_eco_125,timed_endpoints,41151
passaic_mfr_eco_125,wire_length_um,2.1057e+06
