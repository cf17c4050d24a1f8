run,netlist_cells,flip_flops,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,cells_with_taps,cell_area_um2,utilization_pct,note
place_stub,47790,12659,3_3_place,85.6,0.0,not read,not routed,not run,81437,10694.9,60.2,stub netlist; placer kept its buffers
place_stub,47790,12659,3_3_place,96.0,0.0,-6.6,not routed,not run,65490,10157.9,58.5,stub netlist; placer leaves the netlist alone
groute_congestion,42337,10889,3_3_place,63.5,0.0,-6.6,not routed,not run,68301,9553.4,58.3,first synthesized netlist; SS only
groute_congestion,42337,10889,4_1_cts,5.3,0.0,8.4,not routed,not run,72802,10123.7,60.1,SS only; SRAM clocks on leaf nets
groute_congestion,42337,10889,5_1_groute,0.5,0.0,8.4,1484,not run,72802,10123.7,60.1,SS only; one adjustment of 0.25
place_repair_order,49118,11910,3_3_place,-226.5,-4816.5,-6.4,not routed,not run,64414,9870.5,56.4,limits then setup
place_repair_order,49118,11910,3_3_place,-180.0,-1946.3,-6.4,not routed,not run,64423,10000.5,56.8,limits then setup with area priced lower
place_repair_order,49118,11910,3_3_place,61.3,0.0,-6.5,not routed,not run,75764,10365.6,57.9,setup then limits then setup
ir_estimate,49118,11910,3_3_place,1.2,0.0,-5.7,not routed,not run,75642,10380.1,57.9,mesh of 2 um straps; hold at SS with ideal clocks
ir_estimate,49118,11910,4_1_cts,36.3,0.0,6.5,not routed,not run,78876,10831.4,59.3,hold worst of SS (22.4) and FF (6.5)
ir_estimate,49118,11910,5_1_groute,33.4,0.0,8.4,417,not run,80322,10951.2,59.7,hold worst of SS (22.9) and FF (8.4)
route_trial,49118,11910,detailed route by hand,not read,not read,not read,417,1944,80322,10951.2,59.7,south row channels 10 um; not part of the flow
route_trial,49118,11910,detailed route by hand,not read,not read,not read,521,3244,80687,10959.9,59.7,south row channels 14 um; not part of the flow
place_final,47373,11309,3_3_place,38.8,0.0,-5.8,not routed,not run,73417,10025.6,57.9,RTL of 449fda4; hold at SS with ideal clocks
place_final,47373,11309,4_1_cts,25.4,0.0,5.0,not routed,not run,76403,10409.1,59.1,hold worst of SS (27.2) and FF (5.0)
place_final,47373,11309,5_1_groute,13.0,0.0,5.0,638,not run,78189,10579.3,59.6,hold worst of SS (22.6) and FF (5.0)
