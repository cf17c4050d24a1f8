run,netlist_cells,flip_flops,num_slots,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,cells_with_taps,cell_area_um2,utilization_pct,note
place_stub,47790,12659,unrecorded,3_3_place,85.6,0.0,not read,not routed,not run,81437,10694.9,60.2,stub netlist; placer kept its buffers
place_stub,47790,12659,unrecorded,3_3_place,96.0,0.0,-6.6,not routed,not run,65490,10157.9,58.5,stub netlist; placer leaves the netlist alone
groute_congestion,42337,10889,unrecorded,3_3_place,63.5,0.0,-6.6,not routed,not run,68301,9553.4,58.3,first synthesized netlist; SS only
groute_congestion,42337,10889,unrecorded,4_1_cts,5.3,0.0,8.4,not routed,not run,72802,10123.7,60.1,SS only; SRAM clocks on leaf nets
groute_congestion,42337,10889,unrecorded,5_1_groute,0.5,0.0,8.4,1484,not run,72802,10123.7,60.1,SS only; one adjustment of 0.25
place_repair_order,49118,11910,64,3_3_place,-226.5,-4816.5,-6.4,not routed,not run,64414,9870.5,56.4,limits then setup
place_repair_order,49118,11910,64,3_3_place,-180.0,-1946.3,-6.4,not routed,not run,64423,10000.5,56.8,limits then setup with area priced lower
place_repair_order,49118,11910,64,3_3_place,61.3,0.0,-6.5,not routed,not run,75764,10365.6,57.9,setup then limits then setup
ir_estimate,49118,11910,64,3_3_place,1.2,0.0,-5.7,not routed,not run,75642,10380.1,57.9,mesh of 2 um straps; hold at SS with ideal clocks
ir_estimate,49118,11910,64,4_1_cts,36.3,0.0,6.5,not routed,not run,78876,10831.4,59.3,hold worst of SS (22.4) and FF (6.5)
ir_estimate,49118,11910,64,5_1_groute,33.4,0.0,8.4,417,not run,80322,10951.2,59.7,hold worst of SS (22.9) and FF (8.4)
route_trial,49118,11910,64,detailed route by hand,not read,not read,not read,417,1944,80322,10951.2,59.7,south row channels 10 um; not part of the flow
route_trial,49118,11910,64,detailed route by hand,not read,not read,not read,521,3244,80687,10959.9,59.7,south row channels 14 um; not part of the flow
place_final,47373,11309,64,3_3_place,38.8,0.0,-5.8,not routed,not run,73417,10025.6,57.9,RTL of 449fda4; hold at SS with ideal clocks
place_final,47373,11309,64,4_1_cts,25.4,0.0,5.0,not routed,not run,76403,10409.1,59.1,hold worst of SS (27.2) and FF (5.0)
place_final,47373,11309,64,5_1_groute,13.0,0.0,5.0,638,not run,78189,10579.3,59.6,hold worst of SS (22.6) and FF (5.0)
route_pin_access,47353,11309,64,5_2_droute,19.5,0.0,4.8,557,0,78449,10574.5,59.6,register file LEF copy with M4 stripes from x 0.144 um; hold at FF
route_clock_slew,47353,11309,64,5_1_groute,12.7,0.0,4.0,501,not run,78015,10535.9,59.5,SRAM buffers of a branch behind one driver; 1 clock pin over 45 ps
route_clock_slew,42664,10273,48,5_1_groute,16.7,0.0,3.3,440,not run,68907,9512.2,59.2,RTL of 4dd3044; tree aimed at 25 ps; 5 clock pins over 45 ps
route_clock_slew,42664,10273,48,final,18.8,0.0,3.7,not read,not read,70871,not read,not read,ECO sized 33 clock drivers over 38 ps; 7 clock pins over 45 ps; not kept
groute_overflow,47353,11309,64,5_1_groute,26.9,0.0,4.0,500,not run,69938,9597.2,59.5,north ports over the row and south mouth blockages; 24 pins over slew limits
groute_overflow,42664,10273,48,5_1_groute,5.0,0.0,4.5,396,not run,69107,9575.9,59.4,RTL of 4dd3044; north row ends closed; 9 clock pins over 45 ps
groute_overflow,42664,10273,48,5_1_groute,88.7,0.0,3.0,568,not run,70009,9655.1,59.7,placement density 0.55; not kept
route_first_pass,42664,10273,48,3_3_place,54.0,0.0,30.2,not routed,not run,65796,9102.0,57.9,RTL of 4dd3044; port buffers; hold at SS with ideal clocks
route_first_pass,42664,10273,48,4_1_cts,35.2,0.0,6.2,not routed,not run,68945,9423.0,58.9,tree aimed at 25 ps; hold at FF
route_first_pass,42664,10273,48,5_1_groute,13.5,0.0,2.8,438,not run,70225,9530.3,59.3,17 clock pins over 45 ps; hold at FF
route_first_pass,42664,10273,48,5_2_droute,19.8,0.0,4.0,461,0,70225,9530.3,59.3,extracted wires; hold at FF
route_first_pass,42664,10273,48,5_3_repair,19.5,0.0,5.4,not read,0,70769,9572.1,59.4,15 clock pins over 45 ps; hold at FF
route_first_pass,42664,10273,48,5_4_eco,19.5,0.0,4.8,not read,0,70769,9572.4,59.4,3 clock drivers sized; 2 clock pins over 45 ps; hold at FF
route_first_pass,42664,10273,48,final,19.5,0.0,8.4,not read,0,70868,9580.5,59.4,shift hold -85.7 to +5.6 ps; 140308 fillers not counted; sign-off setup +32.1 hold +9.5
route_first_pass,42269,10114,48,3_3_place,44.1,0.0,30.3,not routed,not run,65113,8947.4,57.8,RTL of d87b6a0; hold at SS with ideal clocks
route_first_pass,42269,10114,48,4_1_cts,23.4,0.0,6.3,not routed,not run,68404,9282.6,58.9,no clock pin over 45 ps; hold at FF
route_first_pass,42269,10114,48,5_1_groute,12.9,0.0,9.7,398,not run,69754,9429.8,59.4,10 clock pins over 45 ps; hold at FF
route_first_pass,42269,10114,48,5_2_droute,18.1,0.0,8.7,397,0,69754,9429.8,59.4,extracted wires; hold at FF
route_first_pass,42269,10114,48,5_4_eco,18.1,0.0,8.2,not read,0,69754,9429.9,59.4,1 clock driver sized; 3 clock pins over 45 ps
route_first_pass,42269,10114,48,final,18.1,0.0,8.7,not read,0,69827,9436.5,59.4,shift hold -56.9 to +8.2 ps; 139189 fillers not counted
pdn_via_stacks,42269,10114,48,final,47.6,0.0,5.9,not read,0,69977,9423.0,59.3,M5 to M8 stacks of 8 rows; sign-off drc passes and VSS drop 2.18% fails 2%; fillers not counted
pdn_more_stacks,42269,10114,48,final,26.1,0.0,8.1,not read,0,69916,9504.4,59.6,M8 0.98 um at 3 um and 1.8 um M5 over the fakeram7s; sign-off VDD 0.94% VSS 1.48% drc and routing pass; sign-off setup +34.7 hold +9.4; fillers not counted
outline_before,42269,10114,48,5_1_groute,15.9,0.0,2.9,181,not routed,69401,9465.7,59.5,flow of 47abe2c rerun at 4 threads; die 208.7 x 149.0 um; M6 97 M2 46 M4 38
outline_open_corners,42269,10114,48,5_1_groute,19.9,0.0,5.8,434,not routed,69945,9512.5,51.8,die 223.8 x 159.8 um from the routed area; south corners open; ingress and drain beside the row; M6 341 M2 79 M4 14
outline_closed_corners,42269,10114,48,5_1_groute,10.8,0.0,4.5,139,not routed,70177,9457.8,51.6,south corners closed again; placement density 0.55; M6 92 M2 33 M4 14
outline_route_aim,42269,10114,48,5_1_groute,9.5,0.0,3.1,153,not routed,70654,9509.5,51.8,placer routability aim 0.9; no gain; dropped
outline_mux_padding,42269,10114,48,5_1_groute,31.2,0.0,2.6,105,not routed,69616,9521.0,51.8,buffer macros' read muxes padded 2 sites a side; M6 64 M2 26 M4 15; kept
outline_region_adjust,42269,10114,48,5_1_groute,16.2,0.0,2.6,160,not routed,69729,9556.3,51.9,M6 and M7 region adjustment 0 over the macro rows; capacity fell; dropped
outline_m6_adjust,42269,10114,48,final,14.9,0.0,6.4,127,0,69691,9545.1,51.9,M6 and M7 adjustment 0.05; no gain; dropped; trunk check passed with trunks held to M6 and M7
outline_mux_padding_4,42269,10114,48,5_1_groute,14.9,0.0,9.4,153,not routed,69584,9462.0,51.6,read mux padding 4 sites; more overflow; dropped
outline_south_stacks_4,42269,10114,48,5_1_groute,11.5,0.0,4.8,77,not routed,70075,9480.3,51.7,M5 to M8 stacks of 4 rows over the south row; M6 30 M2 30 M4 17; dropped since VSS drop is 1.92% of 2% at 8 rows
outline_closure,42269,10114,48,final,32.7,0.0,10.8,105,0,70302,9574.2,51.9,commit bf4be34; flow estimates; sign-off run so3 below; fillers not counted
release_1_0,41674,10114,48,final,40.0,0.0,11.3,154,0,69495,9507.5,51.8,make signoff from a clean checkout of 57d143d; sign-off figures; SIGNOFF PASS; fillers not counted
release_1_1,41674,10114,48,final,27.6,0.0,8.7,145,0,69233,9489.1,51.7,make signoff from a clean checkout of b4001c9; sign-off figures; SIGNOFF PASS; 735 spare cells; fillers not counted
release_1_2,41500,10121,48,final,27.6,0.0,5.8,145,0,69289,9489.1,51.7,make signoff from a clean checkout of fc3a0d8; metal-only ECO of 56 spare cells on the 1.1 layout; sign-off figures; SIGNOFF PASS; overflow is that of the 1.1 global route; fillers not counted
wou64_first,47384,11320,64,3_4_place,56.0,0.0,29.5,not routed,not run,74812,10264.9,50.6,derivative's sources at 889be10; die from the plan's 10700 um2; hold at SS with ideal clocks
wou64_first,47384,11320,64,5_1_groute,81.2,0.0,2.4,209,not run,79060,10796.6,52.0,hold worst of SS (19.6) and FF (2.4)
wou64_outline,47384,11320,64,3_4_place,46.0,0.0,30.5,not routed,not run,74508,10235.5,50.2,die from the first layout's routed 10849.9 um2; hold at SS with ideal clocks
wou64_outline,47384,11320,64,5_1_groute,16.3,0.0,5.7,207,not run,78061,10680.9,51.4,hold worst of SS (22.3) and FF (5.7)
wou64_outline,47384,11320,64,final,27.2,0.0,10.2,207,0,78724,10732.4,51.5,sign-off figures (run so64_b): 28 passed; rebuilt and record failed with no views committed and no record rows; 9 read-back mismatches; dropped; fillers not counted
wou64_first,47384,11320,64,final,84.1,0.0,8.1,209,not run,79776,10849.9,52.2,router's figures; hold at FF; fillers not counted; kept as the derivative's layout
release_2_0,47384,11320,64,final,92.2,0.0,11.2,209,0,79776,10849.9,52.2,make signoff from a clean checkout of 85f3508; sign-off figures of the release run at 3b14421; SIGNOFF PASS; 885 spare cells; fillers not counted
wou64_root_at_pin,47384,11320,64,final,21.6,0.0,11.6,223,not run,79411,10736.0,51.8,trial for release 2.0.1: root buffers moved to the clock pins after the tree and legalized back 37 um from the pin; router's figures (sign-off slack check: +29.5 setup at SS; +10.9 hold at FF, shift mode); not kept; fillers not counted
wou64_wide_pin_net,47384,11320,64,final,85.5,0.0,8.8,223,not run,79766,10849.3,52.1,trial for release 2.0.1: clock pin nets on a rule of twice the width on M6 and M7; the router tapered the whole M7 run from the pin; router's figures; not kept; fillers not counted
wou64_entry_aim25,47384,11320,64,final,48.0,0.0,8.9,200,not run,not read,not read,not read,trial for release 2.1: entry buffers at the clock pins spliced in after the tree; tree aim 25 ps; router's figures; five tree pins over 45 ps at SS on the sign-off's parasitics (50.58 ps); not kept
wou64_entry_aim20,47384,11320,64,final,15.0,0.0,8.5,199,not run,79991,not read,not read,trial for release 2.1: tree aim 20 ps; router's figures; the drain's ordering chain at +15.0 ps with the repair's 5 ps margin; not kept
wou64_entry_aim16,47384,11320,64,final,14.4,0.0,10.8,239,not run,86584,not read,not read,trial for release 2.1: tree aim 16 ps; 6702 core_clk tree buffers; 52.05 ps at a tree pin at SS; router's figures; not kept
wou64_entry,47384,11320,64,final,43.5,0.0,11.3,199,not run,80552,10986.2,52.5,tree aim 20 ps and repair margin 40 ps; router's figures; hold at FF; final DEF 52248cb54f6a; kept as release 2.1's layout; fillers not counted
wou64_entry_pins_2_0_1,47384,11320,64,5_1_groute,9.8,0.0,5.2,152,not run,79872,10971.7,52.5,trial after the release build of release 2.1 started: its settings with every pin put back at release 2.0.1's place; router's figures at global route (placed +54.3; after the tree +26.4); hold at FF; not routed; not kept
