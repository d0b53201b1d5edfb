name,figure,value
azb,bench_lane_blocks_per_cycle,1
azb,bench_verdict_latency_cycles,8
azb,cell_area_um2,8200.24
azb,core_area_um2,19229.7
azb,die_area_um2,20457.7
azb,excepted_endpoints,256
azb,exceptions,16
azb,hold_slack_ns,0.007375
azb,max_delays_ns,15.667
azb,period_ns,0.889
azb,power_mw,34.0877
azb,setup_slack_ns,0.006888
azb,synth_cells,47619
azb,timed_endpoints,31920
azb,wire_length_um,255721
