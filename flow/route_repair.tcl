# Post-route repair of wou
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set view_corners {slow fast}
open_stage 5_2_droute

set_routing_layers -signal $signal_layers
grade_clock_routing
hold_clock_trunks
set_dont_use ICG*
lassign [split $signal_layers -] bottom_layer top_layer
set rules $platform_dir/rcx_patterns.rules
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# Repair setup, hold and limits on extracted wires at both corners, and route each round
repair_on_routes $route_setup_margin $hold_margin $rules $route_args

set report_dir $layout_dir/reports
check_routes 5_3_repair $report_dir/5_3_repair_drc.rpt

# Write the stage before extraction, which drops the router's patches
# The constraint check times on estimates, which leave the wires alone.
estimate_parasitics -placement
finish_stage 5_3_repair -macros -placement

# Report timing on extracted parasitics
extract_for_timing $rules
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/5_3_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/5_3_repair_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_repair_limits.rpt
report_clock_skew -digits 1 > $report_dir/5_3_repair_skew.rpt
write_stage_metrics 5_3_repair
