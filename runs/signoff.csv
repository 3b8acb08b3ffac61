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
ddrs_eco1,bench_cycles_per_output,2
ddrs_eco1,bench_latency_cycles,168
ddrs_eco1,cell_area_um2,15464.9
ddrs_eco1,core_area_um2,37980.6
ddrs_eco1,die_area_um2,38928
ddrs_eco1,excepted_endpoints,0
ddrs_eco1,exceptions,2
ddrs_eco1,hold_slack_ns,0.001738
ddrs_eco1,latency_spread_cycles,0
ddrs_eco1,period_ns,1
ddrs_eco1,power_mw,78.2719
ddrs_eco1,setup_slack_ns,0.057412
ddrs_eco1,synth_cells,98438
ddrs_eco1,timed_endpoints,53586
ddrs_eco1,wire_length_um,425649
