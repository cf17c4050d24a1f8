# Worst paths of a routed layout at one corner
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set count $::env(PATHS_COUNT)
set report $::env(PATHS_REPORT)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set kind [dict get {SS max TT max FF min} $corner]
puts "worst_paths: [dict get {max setup min hold} $kind] at $corner ($::env(SIGNOFF_ROLE)), mode $mode"

# Read the corner's libraries
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform_dir $corner

# Read the netlist, parasitics and constraints, which apply the grade
read_verilog $::env(PATHS_NETLIST)
link_design wou
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/wou_$mode.sdc

# Report one path for each of the worst endpoints
report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -format full_clock_expanded -fields {input_pins} -digits 1 > $report
puts "worst_paths: wrote $report"
