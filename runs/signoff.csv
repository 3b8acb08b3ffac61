name,figure,value
ddrs,bench_cycles_per_output,2
ddrs,bench_latency_cycles,168
ddrs,cell_area_um2,15464.3
ddrs,core_area_um2,37980.6
ddrs,die_area_um2,38928
ddrs,excepted_endpoints,0
ddrs,exceptions,2
ddrs,hold_slack_ns,0.001737
ddrs,latency_spread_cycles,0
ddrs,period_ns,1
ddrs,power_mw,78.2696
ddrs,setup_slack_ns,0.057184
ddrs,synth_cells,98444
ddrs,timed_endpoints,53586
ddrs,wire_length_um,425171
