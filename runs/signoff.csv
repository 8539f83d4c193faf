name,figure,value
vpg_chip,bench_bist_end_ns,87889
vpg_chip,bench_bist_start_ns,40343
vpg_chip,bench_idle_end_ns,47924
vpg_chip,bench_idle_start_ns,26649
vpg_chip,bench_one_port_end_ns,224894
vpg_chip,bench_one_port_start_ns,205353
vpg_chip,bench_sync_release_cycles,1
vpg_chip,bench_sync_skew_cycles,0
vpg_chip,bench_vector_interval_cycles,2
vpg_chip,bench_workload_end_ns,377679
vpg_chip,bench_workload_start_ns,341913
vpg_chip,cell_area_um2,1.00079e+06
vpg_chip,core_area_um2,4.105e+06
vpg_chip,die_area_um2,7.57262e+06
vpg_chip,excepted_endpoints,1576
vpg_chip,exceptions,24
vpg_chip,hold_slack_ns,0.014845
vpg_chip,max_delays_ns,8.51
vpg_chip,multicycles,3
vpg_chip,period_ns,8.51
vpg_chip,power_mw,73.3803
vpg_chip,setup_slack_ns,0.142251
vpg_chip,synth_cells,28006
vpg_chip,timed_endpoints,93843
vpg_chip,wire_length_um,4.10161e+06
vpg_chip_125,bench_bist_end_ns,84642
vpg_chip_125,bench_bist_start_ns,40341
vpg_chip_125,bench_idle_end_ns,46644
vpg_chip_125,bench_idle_start_ns,26644
vpg_chip_125,bench_one_port_end_ns,224892
vpg_chip_125,bench_one_port_start_ns,205351
vpg_chip_125,bench_sync_release_cycles,1
vpg_chip_125,bench_sync_skew_cycles,0
vpg_chip_125,bench_vector_interval_cycles,2
vpg_chip_125,bench_workload_end_ns,377677
vpg_chip_125,bench_workload_start_ns,341911
vpg_chip_125,cell_area_um2,1.00483e+06
vpg_chip_125,core_area_um2,4.105e+06
vpg_chip_125,die_area_um2,7.57262e+06
vpg_chip_125,excepted_endpoints,1616
vpg_chip_125,exceptions,24
vpg_chip_125,hold_slack_ns,0.07401
vpg_chip_125,max_delays_ns,8
vpg_chip_125,multicycles,3
vpg_chip_125,period_ns,8
vpg_chip_125,power_mw,81.8989
vpg_chip_125,setup_slack_ns,0.207755
vpg_chip_125,synth_cells,28042
vpg_chip_125,timed_endpoints,94151
vpg_chip_125,wire_length_um,4.17535e+06
vpg_chip_eco,bench_bist_end_ns,87889
vpg_chip_eco,bench_bist_start_ns,40343
vpg_chip_eco,bench_idle_end_ns,47924
vpg_chip_eco,bench_idle_start_ns,26649
vpg_chip_eco,bench_one_port_end_ns,224894
vpg_chip_eco,bench_one_port_start_ns,205353
vpg_chip_eco,bench_sync_release_cycles,1
vpg_chip_eco,bench_sync_skew_cycles,0
vpg_chip_eco,bench_vector_interval_cycles,2
vpg_chip_eco,bench_workload_end_ns,377679
vpg_chip_eco,bench_workload_start_ns,341913
vpg_chip_eco,cell_area_um2,1.00723e+06
vpg_chip_eco,core_area_um2,4.105e+06
vpg_chip_eco,die_area_um2,7.57262e+06
vpg_chip_eco,excepted_endpoints,1576
vpg_chip_eco,exceptions,24
vpg_chip_eco,hold_slack_ns,0.039184
vpg_chip_eco,max_delays_ns,8.51
vpg_chip_eco,multicycles,3
vpg_chip_eco,period_ns,8.51
vpg_chip_eco,power_mw,73.4103
vpg_chip_eco,setup_slack_ns,0.171413
vpg_chip_eco,synth_cells,28058
vpg_chip_eco,timed_endpoints,94002
vpg_chip_eco,wire_length_um,4.16323e+06
vpg_chip_lowpower,bench_bist_end_ns,87889
vpg_chip_lowpower,bench_bist_start_ns,40343
vpg_chip_lowpower,bench_idle_end_ns,47924
vpg_chip_lowpower,bench_idle_start_ns,26649
vpg_chip_lowpower,bench_one_port_end_ns,224894
vpg_chip_lowpower,bench_one_port_start_ns,205353
vpg_chip_lowpower,bench_sync_release_cycles,1
vpg_chip_lowpower,bench_sync_skew_cycles,0
vpg_chip_lowpower,bench_vector_interval_cycles,2
vpg_chip_lowpower,bench_workload_end_ns,377679
vpg_chip_lowpower,bench_workload_start_ns,341913
vpg_chip_lowpower,cell_area_um2,952063
vpg_chip_lowpower,core_area_um2,4.105e+06
vpg_chip_lowpower,die_area_um2,7.57262e+06
vpg_chip_lowpower,excepted_endpoints,1544
vpg_chip_lowpower,exceptions,24
vpg_chip_lowpower,hold_slack_ns,0.048794
vpg_chip_lowpower,max_delays_ns,8.51
vpg_chip_lowpower,multicycles,3
vpg_chip_lowpower,period_ns,8.51
vpg_chip_lowpower,power_mw,67.3388
vpg_chip_lowpower,setup_slack_ns,0.295799
vpg_chip_lowpower,synth_cells,28058
vpg_chip_lowpower,timed_endpoints,89952
vpg_chip_lowpower,wire_length_um,4.01006e+06
vpg_chip_metal,bench_bist_end_ns,87889
vpg_chip_metal,bench_bist_start_ns,40343
vpg_chip_metal,bench_idle_end_ns,47924
vpg_chip_metal,bench_idle_start_ns,26649
vpg_chip_metal,bench_one_port_end_ns,224894
vpg_chip_metal,bench_one_port_start_ns,205353
vpg_chip_metal,bench_sync_release_cycles,1
vpg_chip_metal,bench_sync_skew_cycles,0
vpg_chip_metal,bench_vector_interval_cycles,2
vpg_chip_metal,bench_workload_end_ns,377679
vpg_chip_metal,bench_workload_start_ns,341913
vpg_chip_metal,cell_area_um2,982322
vpg_chip_metal,core_area_um2,4.105e+06
vpg_chip_metal,die_area_um2,7.57262e+06
vpg_chip_metal,excepted_endpoints,1556
vpg_chip_metal,exceptions,24
vpg_chip_metal,hold_slack_ns,0.071908
vpg_chip_metal,max_delays_ns,8.51
vpg_chip_metal,multicycles,3
vpg_chip_metal,period_ns,8.51
vpg_chip_metal,power_mw,67.7844
vpg_chip_metal,setup_slack_ns,0.333218
vpg_chip_metal,synth_cells,28077
vpg_chip_metal,timed_endpoints,90012
vpg_chip_metal,wire_length_um,4.31832e+06
vpg_chip_r15,bench_bist_end_ns,87889
vpg_chip_r15,bench_bist_start_ns,40343
vpg_chip_r15,bench_idle_end_ns,47924
vpg_chip_r15,bench_idle_start_ns,26649
vpg_chip_r15,bench_one_port_end_ns,224894
vpg_chip_r15,bench_one_port_start_ns,205353
vpg_chip_r15,bench_sync_release_cycles,1
vpg_chip_r15,bench_sync_skew_cycles,0
vpg_chip_r15,bench_vector_interval_cycles,2
vpg_chip_r15,bench_workload_end_ns,377679
vpg_chip_r15,bench_workload_start_ns,341913
vpg_chip_r15,cell_area_um2,1.41136e+06
vpg_chip_r15,core_area_um2,4.105e+06
vpg_chip_r15,die_area_um2,7.57262e+06
vpg_chip_r15,excepted_endpoints,1532
vpg_chip_r15,exceptions,25
vpg_chip_r15,hold_slack_ns,0.065326
vpg_chip_r15,max_delays_ns,8.51
vpg_chip_r15,multicycles,3
vpg_chip_r15,period_ns,8.51
vpg_chip_r15,power_mw,76.9202
vpg_chip_r15,setup_slack_ns,0.154292
vpg_chip_r15,synth_cells,53710
vpg_chip_r15,timed_endpoints,104485
vpg_chip_r15,wire_length_um,7.04934e+06
vpg_chip_r15_125,bench_bist_end_ns,84642
vpg_chip_r15_125,bench_bist_start_ns,40341
vpg_chip_r15_125,bench_idle_end_ns,46644
vpg_chip_r15_125,bench_idle_start_ns,26644
vpg_chip_r15_125,bench_one_port_end_ns,224892
vpg_chip_r15_125,bench_one_port_start_ns,205351
vpg_chip_r15_125,bench_sync_release_cycles,1
vpg_chip_r15_125,bench_sync_skew_cycles,0
vpg_chip_r15_125,bench_vector_interval_cycles,2
vpg_chip_r15_125,bench_workload_end_ns,377677
vpg_chip_r15_125,bench_workload_start_ns,341911
vpg_chip_r15_125,cell_area_um2,1.45155e+06
vpg_chip_r15_125,core_area_um2,4.105e+06
vpg_chip_r15_125,die_area_um2,7.57262e+06
vpg_chip_r15_125,excepted_endpoints,1400
vpg_chip_r15_125,exceptions,25
vpg_chip_r15_125,hold_slack_ns,0.056271
vpg_chip_r15_125,max_delays_ns,8
vpg_chip_r15_125,multicycles,3
vpg_chip_r15_125,period_ns,8
vpg_chip_r15_125,power_mw,91.3132
vpg_chip_r15_125,setup_slack_ns,0.088572
vpg_chip_r15_125,synth_cells,54968
vpg_chip_r15_125,timed_endpoints,110094
vpg_chip_r15_125,wire_length_um,6.69176e+06
vpg_chip_spare,bench_bist_end_ns,87889
vpg_chip_spare,bench_bist_start_ns,40343
vpg_chip_spare,bench_idle_end_ns,47924
vpg_chip_spare,bench_idle_start_ns,26649
vpg_chip_spare,bench_one_port_end_ns,224894
vpg_chip_spare,bench_one_port_start_ns,205353
vpg_chip_spare,bench_sync_release_cycles,1
vpg_chip_spare,bench_sync_skew_cycles,0
vpg_chip_spare,bench_vector_interval_cycles,2
vpg_chip_spare,bench_workload_end_ns,377679
vpg_chip_spare,bench_workload_start_ns,341913
vpg_chip_spare,cell_area_um2,982322
vpg_chip_spare,core_area_um2,4.105e+06
vpg_chip_spare,die_area_um2,7.57262e+06
vpg_chip_spare,excepted_endpoints,1556
vpg_chip_spare,exceptions,24
vpg_chip_spare,hold_slack_ns,0.071909
vpg_chip_spare,max_delays_ns,8.51
vpg_chip_spare,multicycles,3
vpg_chip_spare,period_ns,8.51
vpg_chip_spare,power_mw,67.7836
vpg_chip_spare,setup_slack_ns,0.333217
vpg_chip_spare,synth_cells,28058
vpg_chip_spare,timed_endpoints,90000
vpg_chip_spare,wire_length_um,4.31313e+06
