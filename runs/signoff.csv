name,figure,value
roe_analyzer,bench_egress_gap_cycles,0
roe_analyzer,bench_egress_mbps,62914.7
roe_analyzer,bench_latency_cpri_cycles,77
roe_analyzer,cell_area_um2,12695.9
roe_analyzer,core_area_um2,57556.9
roe_analyzer,die_area_um2,59666.2
roe_analyzer,die_aspect,1.29369
roe_analyzer,excepted_endpoints,407
roe_analyzer,exceptions,21
roe_analyzer,hold_slack_ns,0.010675
roe_analyzer,max_delays_ns,12.172
roe_analyzer,period_ns,1
roe_analyzer,power_mw,50.3273
roe_analyzer,registers_clock_power_mw,14.1062
roe_analyzer,setup_slack_ns,0.150184
roe_analyzer,synth_cells,63145
roe_analyzer,timed_endpoints,80503
roe_analyzer,wire_length_um,686521
roe_analyzer_eco,bench_egress_gap_cycles,0
roe_analyzer_eco,bench_egress_mbps,62914.7
roe_analyzer_eco,bench_latency_cpri_cycles,77
roe_analyzer_eco,cell_area_um2,12628.5
roe_analyzer_eco,core_area_um2,57556.9
roe_analyzer_eco,die_area_um2,59666.2
roe_analyzer_eco,die_aspect,1.29369
roe_analyzer_eco,excepted_endpoints,407
roe_analyzer_eco,exceptions,21
roe_analyzer_eco,hold_slack_ns,0.010686
roe_analyzer_eco,max_delays_ns,12.172
roe_analyzer_eco,period_ns,1
roe_analyzer_eco,power_mw,121.144
roe_analyzer_eco,setup_slack_ns,0.158345
roe_analyzer_eco,synth_cells,66179
roe_analyzer_eco,timed_endpoints,79603
roe_analyzer_eco,wire_length_um,648577
roe_analyzer_eco_1_2,bench_egress_gap_cycles,0
roe_analyzer_eco_1_2,bench_egress_mbps,62914.7
roe_analyzer_eco_1_2,bench_latency_cpri_cycles,77
roe_analyzer_eco_1_2,cell_area_um2,12628.7
roe_analyzer_eco_1_2,core_area_um2,57556.9
roe_analyzer_eco_1_2,die_area_um2,59666.2
roe_analyzer_eco_1_2,die_aspect,1.29369
roe_analyzer_eco_1_2,excepted_endpoints,407
roe_analyzer_eco_1_2,exceptions,21
roe_analyzer_eco_1_2,hold_slack_ns,0.010686
roe_analyzer_eco_1_2,max_delays_ns,12.172
roe_analyzer_eco_1_2,period_ns,1
roe_analyzer_eco_1_2,power_mw,121.143
roe_analyzer_eco_1_2,setup_slack_ns,0.15834
roe_analyzer_eco_1_2,synth_cells,65918
roe_analyzer_eco_1_2,timed_endpoints,79603
roe_analyzer_eco_1_2,wire_length_um,649177
