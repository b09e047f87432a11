name,figure,value
jessheim_dpd,bench_capture_wait_cycles,31
jessheim_dpd,bench_neighbour_pairs,2962
jessheim_dpd,bench_realigns,61
jessheim_dpd,bench_recorded_lag_error,3
jessheim_dpd,bench_recorded_true_lag_error,3.734
jessheim_dpd,bench_sample_interval_cycles,4
jessheim_dpd,bench_train_cycles,1034
jessheim_dpd,cell_area_um2,1.10706e+06
jessheim_dpd,core_area_um2,3.16468e+06
jessheim_dpd,die_area_um2,3.24232e+06
jessheim_dpd,excepted_endpoints,16132
jessheim_dpd,exceptions,24
jessheim_dpd,hold_slack_ns,0.082767
jessheim_dpd,max_delays_ns,47.519
jessheim_dpd,period_ns,7.519
jessheim_dpd,power_mw,59.2652
jessheim_dpd,setup_slack_ns,0.565339
jessheim_dpd,synth_cells,52625
jessheim_dpd,timed_endpoints,52012
jessheim_dpd,wire_length_um,3.72092e+06
