name,figure,value
taimen_hdc,bench_iteration_cycles,4376
taimen_hdc,bench_latency_cycles,6
taimen_hdc,bench_order,3
taimen_hdc,bench_reapply_cycles,19
taimen_hdc,bench_samples_per_cycle,8
taimen_hdc,bench_stop_run_cycles,18396
taimen_hdc,cell_area_um2,1.99064e+06
taimen_hdc,core_area_um2,5.08079e+06
taimen_hdc,die_area_um2,5.184e+06
taimen_hdc,excepted_endpoints,1312
taimen_hdc,exceptions,20
taimen_hdc,hold_slack_ns,0.064542
taimen_hdc,latency_margin_cycles,2
taimen_hdc,max_delays_ns,12
taimen_hdc,period_ns,8
taimen_hdc,power_mw,79.0676
taimen_hdc,setup_slack_ns,0.496054
taimen_hdc,synth_cells,133437
taimen_hdc,timed_endpoints,46978
taimen_hdc,wire_length_um,6.94756e+06
