# Detailed route of wou
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set view_corners {slow fast}
open_stage 5_1_groute

# Route the guides again, with the same layers and adjustments
set_routing_layers -signal $signal_layers
grade_clock_routing
hold_clock_trunks
adjust_route_capacity
set report_dir $layout_dir/reports
global_route -congestion_report_file $report_dir/5_2_droute_congestion.rpt -allow_congestion

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/5_2_droute_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Check the routes
check_routes 5_2_droute $report_dir/5_2_droute_drc.rpt

# Write the stage before extraction, which drops the router's patches
# The constraint check times on estimates, which leave the wires alone.
estimate_parasitics -placement
finish_stage 5_2_droute -macros -placement

# Report timing on extracted parasitics
extract_for_timing $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/5_2_droute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/5_2_droute_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_2_droute_limits.rpt
write_stage_metrics 5_2_droute
