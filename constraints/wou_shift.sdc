# Equuleus-WOU scan shift mode

set constraints [file dirname [file normalize [info script]]]

# Shift clocks
# Both clocks run at 10 ns and rise together, so the chains that cross from
# one domain to the other through a lockup latch are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Clock margins and propagation
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Grade of the corner in force
source $constraints/grade.tcl
grade_timing

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, half the shift period outside
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set core_inputs [get_ports -filter "direction == input" {tl_* mesh_* wlk_* inv_* scan_*}]
set core_outputs [get_ports -filter "direction == output" {tl_* mesh_* wlk_* inv_* scan_*}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# Core clock ports, scan ports included
# scan_en is timed as a port like scan_in, so its rise before the shift and its
# fall before capture reach every scan flop and clock gate test enable.
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register clock ports
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Resets
source $constraints/wou_resets.tcl
