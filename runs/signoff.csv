name,figure,value
azb,bench_lane_blocks_per_cycle,1
azb,bench_verdict_latency_cycles,8
azb,cell_area_um2,8150.99
azb,core_area_um2,19229.7
azb,die_area_um2,20457.7
azb,excepted_endpoints,256
azb,exceptions,16
azb,hold_slack_ns,0.003616
azb,max_delays_ns,14.867
azb,period_ns,0.889
azb,power_mw,34.0364
azb,setup_slack_ns,0.014178
azb,synth_cells,47368
azb,timed_endpoints,31956
azb,wire_length_um,250228
