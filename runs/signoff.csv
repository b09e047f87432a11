name,figure,value
jessheim_dpd,bench_capture_wait_cycles,31
jessheim_dpd,bench_neighbour_pairs,2962
jessheim_dpd,bench_realigns,61
jessheim_dpd,bench_recorded_lag_error,3
jessheim_dpd,bench_recorded_true_lag_error,3.734
jessheim_dpd,bench_sample_interval_cycles,4
jessheim_dpd,bench_train_cycles,1034
jessheim_dpd,cell_area_um2,1.23085e+06
jessheim_dpd,core_area_um2,3.16468e+06
jessheim_dpd,die_area_um2,3.24232e+06
jessheim_dpd,excepted_endpoints,17826
jessheim_dpd,exceptions,24
jessheim_dpd,hold_slack_ns,0.109183
jessheim_dpd,max_delays_ns,47.519
jessheim_dpd,period_ns,7.519
jessheim_dpd,power_mw,70.8546
jessheim_dpd,setup_slack_ns,2.08436
jessheim_dpd,synth_cells,53084
jessheim_dpd,timed_endpoints,57712
jessheim_dpd,wire_length_um,3.77313e+06
jessheim_dpd_177,bench_capture_wait_cycles,25
jessheim_dpd_177,bench_neighbour_pairs,6472
jessheim_dpd_177,bench_realigns,61
jessheim_dpd_177,bench_recorded_lag_error,3
jessheim_dpd_177,bench_recorded_true_lag_error,3.734
jessheim_dpd_177,bench_sample_interval_cycles,4
jessheim_dpd_177,bench_train_cycles,1034
jessheim_dpd_177,cell_area_um2,1.23085e+06
jessheim_dpd_177,core_area_um2,3.16468e+06
jessheim_dpd_177,die_area_um2,3.24232e+06
jessheim_dpd_177,excepted_endpoints,17826
jessheim_dpd_177,exceptions,24
jessheim_dpd_177,hold_slack_ns,0.109183
jessheim_dpd_177,max_delays_ns,45.639
jessheim_dpd_177,period_ns,5.639
jessheim_dpd_177,power_mw,94.4651
jessheim_dpd_177,setup_slack_ns,0.261355
jessheim_dpd_177,synth_cells,53084
jessheim_dpd_177,timed_endpoints,57712
jessheim_dpd_177,wire_length_um,3.77313e+06
