name,figure,value
taimen_hdc,bench_iteration_cycles,9880
taimen_hdc,bench_latency_cycles,8
taimen_hdc,bench_order,4
taimen_hdc,bench_reapply_cycles,21
taimen_hdc,bench_samples_per_cycle,8
taimen_hdc,bench_stop_run_cycles,43134
taimen_hdc,cell_area_um2,1.93402e+06
taimen_hdc,core_area_um2,4.91743e+06
taimen_hdc,die_area_um2,5.01683e+06
taimen_hdc,excepted_endpoints,1888
taimen_hdc,exceptions,20
taimen_hdc,hold_slack_ns,0.08485
taimen_hdc,latency_margin_cycles,2
taimen_hdc,max_delays_ns,12
taimen_hdc,period_ns,8
taimen_hdc,power_mw,71.5719
taimen_hdc,setup_slack_ns,0.746998
taimen_hdc,synth_cells,110925
taimen_hdc,timed_endpoints,56233
taimen_hdc,wire_length_um,6.37485e+06
taimen_hdc_eco1,bench_iteration_cycles,4376
taimen_hdc_eco1,bench_latency_cycles,6
taimen_hdc_eco1,bench_order,3
taimen_hdc_eco1,bench_reapply_cycles,19
taimen_hdc_eco1,bench_samples_per_cycle,8
taimen_hdc_eco1,bench_stop_run_cycles,18396
taimen_hdc_eco1,cell_area_um2,1.99064e+06
taimen_hdc_eco1,core_area_um2,5.08079e+06
taimen_hdc_eco1,die_area_um2,5.184e+06
taimen_hdc_eco1,excepted_endpoints,1312
taimen_hdc_eco1,exceptions,20
taimen_hdc_eco1,hold_slack_ns,0.064542
taimen_hdc_eco1,latency_margin_cycles,2
taimen_hdc_eco1,max_delays_ns,12
taimen_hdc_eco1,period_ns,8
taimen_hdc_eco1,power_mw,79.0677
taimen_hdc_eco1,setup_slack_ns,0.496054
taimen_hdc_eco1,synth_cells,133540
taimen_hdc_eco1,timed_endpoints,46979
taimen_hdc_eco1,wire_length_um,6.94784e+06
