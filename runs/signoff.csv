name,figure,value
inverell_rja,bench_cycles,11990
inverell_rja,bench_latency_port_cycles,84
inverell_rja,bench_obs_per_kcycle,83.4
inverell_rja,cell_area_um2,1.58042e+06
inverell_rja,core_area_um2,3.65169e+06
inverell_rja,die_area_um2,3.75803e+06
inverell_rja,excepted_endpoints,673
inverell_rja,exceptions,13
inverell_rja,hold_slack_ns,0.116858
inverell_rja,max_delays_ns,25
inverell_rja,period_ns,7.5
inverell_rja,power_mw,87.3449
inverell_rja,setup_slack_ns,0.348741
inverell_rja,synth_cells,70693
inverell_rja,timed_endpoints,57025
inverell_rja,wire_length_um,6.81015e+06
inverell_rja-eco,bench_cycles,11990
inverell_rja-eco,bench_latency_port_cycles,84
inverell_rja-eco,bench_obs_per_kcycle,83.4
inverell_rja-eco,cell_area_um2,1.5823e+06
inverell_rja-eco,core_area_um2,3.65169e+06
inverell_rja-eco,die_area_um2,3.75803e+06
inverell_rja-eco,excepted_endpoints,685
inverell_rja-eco,exceptions,13
inverell_rja-eco,hold_slack_ns,0.116859
inverell_rja-eco,max_delays_ns,25
inverell_rja-eco,period_ns,7.5
inverell_rja-eco,power_mw,87.4489
inverell_rja-eco,setup_slack_ns,0.348733
inverell_rja-eco,synth_cells,70761
inverell_rja-eco,timed_endpoints,57086
inverell_rja-eco,wire_length_um,6.89698e+06
