name,figure,value
wou,bench_hit_bytes_per_cycle,32
wou,bench_hit_latency_cycles,7
wou,cell_area_um2,9453.56
wou,core_area_um2,17173
wou,die_area_um2,35768.4
wou,excepted_endpoints,184
wou,exceptions,12
wou,hold_slack_ns,0.011262
wou,max_delays_ns,1
wou,period_ns,1.111
wou,power_mw,116.596
wou,setup_slack_ns,0.039969
wou,synth_cells,41654
wou,timed_endpoints,47406
wou,wire_length_um,515377
