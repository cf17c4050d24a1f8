# Placement repair and legalization of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 3_3_spares

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Buffer the ports, so that no port meets logic directly
buffer_ports -inputs -outputs

# Repair setup, then limits, then setup again
# Setup repair on the unbuffered netlist buffers the long way select for speed; with limits
# repaired first, it kept their slow chains and judged the miss out of reach.
repair_timing -setup -skip_pin_swap
repair_limits
repair_timing -setup -skip_pin_swap

# Legalize
# A repair of limits after these moves would add buffers that no timing repair follows,
# so the stages after the tree mend the few limits that the moves break.
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report_dir $layout_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/3_4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_4_place_limits.rpt

write_stage_metrics 3_4_place

finish_stage 3_4_place -macros -placement
