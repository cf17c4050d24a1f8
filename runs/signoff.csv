name,figure,value
wou,bench_hit_bytes_per_cycle,32
wou,bench_hit_latency_cycles,7
wou,cell_area_um2,9435.13
wou,core_area_um2,17173
wou,die_area_um2,35768.4
wou,excepted_endpoints,184
wou,exceptions,11
wou,hold_slack_ns,0.008731
wou,max_delays_ns,1
wou,period_ns,1.111
wou,power_mw,116.336
wou,setup_slack_ns,0.02756
wou,synth_cells,41654
wou,timed_endpoints,59097
wou,wire_length_um,513192
wou64,bench_hit_bytes_per_cycle,32
wou64,bench_hit_latency_cycles,7
wou64,cell_area_um2,10924.3
wou64,core_area_um2,27057.7
wou64,die_area_um2,38101.1
wou64,excepted_endpoints,186
wou64,exceptions,11
wou64,hold_slack_ns,0.01184
wou64,max_delays_ns,1
wou64,period_ns,1.111
wou64,power_mw,119.89
wou64,setup_slack_ns,0.052976
wou64,synth_cells,47384
wou64,timed_endpoints,65688
wou64,wire_length_um,586307
wou_eco,bench_hit_bytes_per_cycle,32
wou_eco,bench_hit_latency_cycles,7
wou_eco,cell_area_um2,9435.13
wou_eco,core_area_um2,17173
wou_eco,die_area_um2,35768.4
wou_eco,excepted_endpoints,186
wou_eco,exceptions,11
wou_eco,hold_slack_ns,0.005838
wou_eco,max_delays_ns,1
wou_eco,period_ns,1.111
wou_eco,power_mw,116.271
wou_eco,setup_slack_ns,0.02756
wou_eco,synth_cells,41500
wou_eco,timed_endpoints,59111
wou_eco,wire_length_um,513970
