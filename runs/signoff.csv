name,figure,value
jessheim_dpd,bench_sample_interval_cycles,4
jessheim_dpd,bench_train_cycles,1034
jessheim_dpd,cell_area_um2,1.09958e+06
jessheim_dpd,core_area_um2,3.16468e+06
jessheim_dpd,die_area_um2,3.24232e+06
jessheim_dpd,excepted_endpoints,16068
jessheim_dpd,exceptions,24
jessheim_dpd,hold_slack_ns,0.104873
jessheim_dpd,max_delays_ns,47.519
jessheim_dpd,period_ns,7.519
jessheim_dpd,power_mw,59.0382
jessheim_dpd,setup_slack_ns,1.03341
jessheim_dpd,synth_cells,52280
jessheim_dpd,timed_endpoints,51814
jessheim_dpd,wire_length_um,3.63844e+06
