name,figure,value
laager,bench_decode_cycles,1027
laager,bench_decode_lanes,2
laager,bench_pass_end_ns,978102
laager,bench_pass_start_ns,969430
laager,bench_result_fifo_peak,138
laager,cell_area_um2,1.22748e+06
laager,core_area_um2,3.45136e+06
laager,decode_lane_cycles,2054
laager,die_area_um2,6.7268e+06
laager,excepted_endpoints,502
laager,exceptions,13
laager,hold_slack_ns,0.045701
laager,max_delays_ns,8.695
laager,period_ns,8.695
laager,power_mw,167.989
laager,setup_slack_ns,0.128111
laager,synth_cells,49460
laager,timed_endpoints,62203
laager,wire_length_um,3.79052e+06
