name,figure,value
laager,bench_decode_cycles,1027
laager,bench_decode_lanes,2
laager,bench_pass_end_ns,979852
laager,bench_pass_start_ns,971190
laager,bench_result_fifo_peak,138
laager,cell_area_um2,1.24327e+06
laager,core_area_um2,3.45136e+06
laager,decode_lane_cycles,2054
laager,die_area_um2,6.7268e+06
laager,excepted_endpoints,502
laager,exceptions,13
laager,hold_slack_ns,0.020441
laager,max_delays_ns,8.695
laager,period_ns,8.695
laager,power_mw,168.946
laager,setup_slack_ns,0.192491
laager,synth_cells,50261
laager,timed_endpoints,62461
laager,wire_length_um,3.85657e+06
laager_eco1,bench_decode_cycles,1027
laager_eco1,bench_decode_lanes,2
laager_eco1,bench_pass_end_ns,979852
laager_eco1,bench_pass_start_ns,971190
laager_eco1,bench_result_fifo_peak,138
laager_eco1,cell_area_um2,1.22849e+06
laager_eco1,core_area_um2,3.45136e+06
laager_eco1,decode_lane_cycles,2054
laager_eco1,die_area_um2,6.7268e+06
laager_eco1,excepted_endpoints,504
laager_eco1,exceptions,13
laager_eco1,hold_slack_ns,0.045701
laager_eco1,max_delays_ns,8.695
laager_eco1,nets_rerouted_per_added_cell,2.84932
laager_eco1,period_ns,8.695
laager_eco1,power_mw,168.025
laager_eco1,setup_slack_ns,0.126347
laager_eco1,synth_cells,49864
laager_eco1,timed_endpoints,62231
laager_eco1,wire_length_um,3.79425e+06
