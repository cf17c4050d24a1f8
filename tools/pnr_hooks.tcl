# Router options for the layout stages

# Buffer the scan enable too
# The functional constraints hold scan_en by case analysis, and the router's limit repair
# would then leave all its loads on one net.
set repair_design_args {-case_ports}

# Aim the clock tree under the limits
# The router builds to the clock slew limit of the constraints unless told otherwise, and
# global routes took clock gate pins 4 ps past 45 ps at an aim of 38; skew is bounded so that
# the tree does not spend it on timing.
set cts_args [list -max_slew $clock_max_slew -max_sink_slew $clock_max_slew -max_skew $clock_max_skew]

# Time on extracted wires
# The router hands extraction to its timer directly, with no SPEF in between.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair on extracted wires, with a route after each round
proc repair_on_routes {setup_margin hold_margin rules route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args -design_args {-case_ports}
}

# Count the router's markers and the opens by metal on a routed design
proc check_routes {stage report} {
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "$stage: the router wrote no marker report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  set faults [check_wiring]
  puts "$stage: $markers router markers, $faults wiring faults"
  return [expr {$markers + $faults}]
}

# Keep routed ECO repairs to few cells and to the ends that miss
set eco_setup_args {-few_cells}
set eco_hold_args {-hold_missed_only}

# Hold nets to a range of layers
# The router keeps such nets on these layers but for the ways into their pins, and buffers
# that a repair adds on them hand the setting on.
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets {$net getName}]
}
