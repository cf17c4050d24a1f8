# Fill of wou
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set view_corners {slow fast}
open_stage 5_5_eco_shift

# Fill every gap in the rows, beside the taps
filler_placement $filler_masters
global_connect
check_placement -verbose

# Count the fillers and taps, and any gap left
set block [ord::get_db_block]
set fillers 0
set taps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} {
    incr fillers
  } elseif {$master eq $tap_master} {
    incr taps
  }
}
puts "final: $fillers fillers, $taps taps"
if {$taps == 0} {
  error "final: no taps left"
}

# Check the routes again with the fillers in
set report_dir $layout_dir/reports
check_routes final $report_dir/final_drc.rpt

# Write the stage before extraction, which drops the router's patches
# The constraint check times on estimates, which leave the wires alone.
estimate_parasitics -placement
finish_stage final -macros -placement

# Report timing on extracted parasitics at both corners
extract_for_timing $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/final_limits.rpt
write_stage_metrics final
