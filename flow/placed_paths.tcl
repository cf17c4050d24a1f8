# Worst placed paths
source [file join [file dirname [info script]] settings.tcl]

# Open the placed design at the slow corner
open_stage 3_4_place
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Report the worst setup path of each of the ten worst endpoints
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -format full_clock_expanded -fields {input_pins} -digits 1 > $layout_dir/reports/3_4_place_worst.rpt
puts "placed_paths: [file join $layout_dir reports 3_4_place_worst.rpt]"
