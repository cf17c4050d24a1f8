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
