# Global route of wou
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set view_corners {slow fast}
open_stage 4_1_cts

# Route with the trunks on their own layers
set_routing_layers -signal $signal_layers
grade_clock_routing
hold_clock_trunks
adjust_route_capacity
set report_dir $layout_dir/reports
global_route -congestion_report_file $report_dir/5_1_groute_congestion.rpt -allow_congestion -verbose

# Repair on the routes, then route again
set_dont_use ICG*
estimate_parasitics -global_routing
repair_limits
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/5_1_groute_congestion.rpt -allow_congestion -verbose

# Report timing on the routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/5_1_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/5_1_groute_hold.rpt
report_check_types -max_slew -violators > $report_dir/5_1_groute_slew.rpt
write_stage_metrics 5_1_groute

finish_stage 5_1_groute -macros -placement
