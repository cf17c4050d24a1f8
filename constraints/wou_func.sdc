# Equuleus-WOU functional mode

set constraints [file dirname [file normalize [info script]]]

# Core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]

# Register clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# Clock margins and propagation
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Grade of the corner in force
source $constraints/grade.tcl
grade_timing

# Scan enable is low in functional use, so the clock gates and scan muxes
# pass the functional enable and data only.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# West edge, transaction layer
set west_inputs [get_ports {tl_valid tl_last tl_pasid[*] tl_addr[*] tl_be[*] tl_data[*]}]
set west_outputs [get_ports tl_ready]
set_input_delay {*}$core_outside -max 500 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 500 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East edge, mesh
set east_inputs [get_ports mesh_credit]
set east_outputs [get_ports {mesh_valid mesh_last mesh_addr[*] mesh_be[*] mesh_data[*]}]
set_input_delay {*}$core_outside -max 560 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 560 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North edge, walker and invalidations
set north_inputs [get_ports {wlk_req_ready wlk_rsp_valid wlk_rsp_tag[*] wlk_rsp_ppn[*] wlk_rsp_did[*]
    wlk_rsp_fault inv_req_valid inv_req_pasid[*] inv_ack_ready}]
set north_outputs [get_ports {wlk_req_valid wlk_req_tag[*] wlk_req_pasid[*] wlk_req_vpn[*] wlk_req_did[*]
    wlk_req_did_valid wlk_rsp_ready inv_req_ready inv_ack_valid inv_ack_pasid[*]}]
set_input_delay {*}$core_outside -max 440 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 440 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South edge, register port
set south_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set south_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $south_inputs
set_input_delay {*}$reg_outside -min 0 $south_inputs
set_output_delay {*}$reg_outside -max 2000 $south_outputs
set_output_delay {*}$reg_outside -min 0 $south_outputs

# Resets
source $constraints/wou_resets.tcl

# Register port crossing
# The request crosses through a two-stage synchronizer, and the address and
# data are held stable while it is up. A 1 ns bound lets the held words
# settle within one core_clk period, before the request has passed both
# synchronizer stages.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge and the read data cross back the same way, into a 5 ns clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold between the two asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold has no fixed edge in the other direction either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Scan ports
# In this mode no clock samples the scan ports, so they keep only the 1 ns
# bound of the asynchronous ports. The bounds apply once the chains are
# stitched. Before that scan_in drives nothing and scan_out is tied low, so
# no path exists to bound.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
    set scan_inputs [get_ports {scan_in[*]}]
    set scan_outputs [get_ports {scan_out[*]}]
    # The chains only shift while scan_en is high, which never happens in
    # this mode, and the shift mode times these ports against its own clock.
    set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
    # The chain ends are observed only by the tester, in shift mode.
    set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
    # No clock edge is fixed to scan_in in this mode, so hold has no edge to check.
    set_false_path -hold -from $scan_inputs
    # Nor is one fixed to scan_out.
    set_false_path -hold -to $scan_outputs
}
