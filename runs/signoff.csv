name,figure,value
inverell_rja,bench_cycles,11990
inverell_rja,bench_latency_port_cycles,84
inverell_rja,bench_obs_per_kcycle,83.4
inverell_rja,cell_area_um2,1.5231e+06
inverell_rja,core_area_um2,3.65169e+06
inverell_rja,die_area_um2,3.75803e+06
inverell_rja,excepted_endpoints,685
inverell_rja,exceptions,13
inverell_rja,hold_slack_ns,0.114494
inverell_rja,max_delays_ns,25
inverell_rja,period_ns,7.5
inverell_rja,power_mw,34.1615
inverell_rja,setup_slack_ns,0.510386
inverell_rja,synth_cells,66046
inverell_rja,timed_endpoints,57432
inverell_rja,wire_length_um,6.69852e+06
