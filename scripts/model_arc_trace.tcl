# Trace of the model arcs that the port slacks leave unmatched
source [file join [file dirname [info script]] handoff_views.tcl]
source $::env(HANDOFF_MODEL_HOOKS)
set arc_count [expr {[info exists ::env(MODEL_ARC_COUNT)] ? $::env(MODEL_ARC_COUNT) : 3}]
set compare_file $handoff_dir/reports/model_settings_$corner.rpt
set report_file [expr {[info exists ::env(MODEL_ARC_REPORT)] ? $::env(MODEL_ARC_REPORT) :
                       "$handoff_dir/reports/model_arcs_$corner.rpt"}]
if {![string is integer -strict $arc_count] || $arc_count < 1} {
  error "model_arc_trace: MODEL_ARC_COUNT must be a count of arcs, not '$arc_count'"
}
puts "model_arc_trace: corner $corner, the $arc_count largest unmatched arcs of $compare_file"

# Read the unmatched arcs of the model comparison
# Each line of the comparison holds the pin, the arc's label up to its place
# (#1), the table, both values, the change and the accounting.
set handle [open $compare_file]
set lines [split [read $handle] \n]
close $handle
set summary [lsearch -inline -regexp $lines {^accounted: }]
if {![regexp {(\d+) unmatched} $summary -> unmatched_total]} {
  error "model_arc_trace: no accounting line in $compare_file"
}
set arcs {}
foreach line [lsearch -all -inline -regexp $lines {\sUNMATCHED\s}] {
  set fields [regexp -inline -all {\S+} $line]
  set place [lsearch -regexp $fields {^#\d+$}]
  set at [lsearch -exact $fields UNMATCHED]
  if {$place != 3 || $at != $place + 5} {
    error "model_arc_trace: unparsed line in $compare_file: $line"
  }
  lassign $fields port type clock
  lassign [lrange $fields 4 7] table reference other change
  if {![regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge] ||
      ![regexp {^(rise|fall)_constraint$} $table -> data_edge]} {
    error "model_arc_trace: no trace for a $type $table arc in $compare_file: $line"
  }
  lappend arcs [dict create port $port label [lrange $fields 1 3] table $table reference $reference other $other \
    change $change foretold [lindex $fields $at+1] delay [expr {$check eq "setup" ? "max" : "min"}] \
    from -${data_edge}_from to [expr {$clock_edge eq "rising" ? "-rise_to" : "-fall_to"}] clock $clock]
}
if {[llength $arcs] != $unmatched_total} {
  error "model_arc_trace: $unmatched_total unmatched arcs counted in $compare_file, [llength $arcs] listed"
}
set order [lsort -real -decreasing -index 0 [lmap arc $arcs {list [expr {abs([dict get $arc change])}] $arc}]]
set traced [lmap item [lrange $order 0 [expr {$arc_count - 1}]] {lindex $item 1}]
puts "model_arc_trace: $unmatched_total unmatched arcs listed, tracing [llength $traced]"

# Read the corner as the model writer's session did
read_handoff_libraries $corner
read_db $handoff_dir/wou.odb
read_handoff_parasitics $handoff_dir/spef/wou_$corner.spef
read_sdc $handoff_dir/lib/wou_${corner}_model.sdc

# Find the worst path of an arc's data edge, or of the given pins alone
proc arc_path {arc pins} {
  set options [list [dict get $arc from] [get_ports [dict get $arc port]] -path_delay [dict get $arc delay]]
  if {$pins eq ""} {
    lappend options [dict get $arc to] [get_clocks [dict get $arc clock]]
  } else {
    foreach pin [lrange $pins 1 end-1] {
      lappend options -through $pin
    }
    lappend options -to [lindex $pins end]
  }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] == 0} {
    error "model_arc_trace: no path [join $options]"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  with_output_to_variable text {
    report_checks {*}$options -format full -fields {slew input_pin fanout} -digits 3
  }
  return [dict create slack [get_property $end slack] text $text \
    pins [lmap point $points {get_property $point pin}] \
    arrivals [lmap point $points {get_property $point arrival}]]
}

# Time every arc's edge with the default, then one by one
# The second pass also times the default's path again, so that each cell on
# it can be compared between the two timings.
set paths {}
model_inputs_together
foreach arc $traced {
  lappend paths [dict create together [arc_path $arc ""]]
}
puts "model_arc_trace: timed [llength $traced] edges with model_inputs_together"
model_inputs_one_by_one
set paths [lmap arc $traced path $paths {
  dict merge $path [dict create one_by_one [arc_path $arc ""] same [arc_path $arc [dict get $path together pins]]]
}]
puts "model_arc_trace: timed [llength $traced] edges and paths with model_inputs_one_by_one"

# List a net's start points, registers by name when there are few
proc start_points {pin} {
  set ports {}
  set registers {}
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_property $start is_port]} {
      lappend ports [get_full_name $start]
    } else {
      lappend registers [get_full_name [get_cells -of_objects $start]]
    }
  }
  if {[llength $registers] > 3} {
    set registers [list "[llength $registers] registers"]
  }
  return [join [concat $ports $registers] ", "]
}

# Compare each cell of the default's path between the two timings
# A cell whose delay moves and that takes the path's net on more than one
# input is timed with those inputs switching together. A cell without such
# inputs moves only by the slew that reaches it.
proc cell_changes {together same} {
  set pins [dict get $together pins]
  set rows {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set from [lindex $pins $index-1]
    set to [lindex $pins $index]
    if {[get_property $from is_port] || [get_property $to is_port]} {
      continue
    }
    set instance [get_cells -of_objects $from]
    if {[get_property $from direction] ne "input" || [get_cells -of_objects $to] ne $instance} {
      continue
    }
    set times [dict get $together arrivals]
    set delay_together [expr {[lindex $times $index] - [lindex $times $index-1]}]
    set times [dict get $same arrivals]
    set delay_alone [expr {[lindex $times $index] - [lindex $times $index-1]}]
    if {abs($delay_together - $delay_alone) < 0.005} {
      continue
    }
    set net [get_nets -of_objects $from]
    set joint {}
    set starts "-"
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_nets -of_objects $pin] eq $net} {
        lappend joint [get_property $pin name]
      }
    }
    if {[llength $joint] > 1} {
      set starts [start_points $from]
    } else {
      set joint none
    }
    lappend rows [dict create cell [get_full_name $instance] type [get_property $instance ref_name] \
      arc "[get_property $from name] to [get_property $to name]" alone $delay_alone together $delay_together \
      joint [join $joint ", "] starts $starts]
  }
  return $rows
}

# Write the report: the arcs, then each arc's cells and paths
set digests {}
set handle [open $handoff_dir/views.sha256]
foreach {sum name} [read $handle] {
  dict set digests $name [string range $sum 0 11]
}
close $handle
set out [list "Largest unmatched model arcs at $corner, traced by scripts/model_arc_trace.tcl" "" \
  "Hand-off      $handoff_dir (wou.def sha256 [dict get $digests wou.def],\
    wou.odb sha256 [dict get $digests wou.odb])" \
  "Comparison    $compare_file, $unmatched_total unmatched arcs" \
  "Traced        the [llength $traced] largest, each on its own data edge with both timings" \
  "" \
  "The edge change is the slack of the edge's worst path one by one less that with the inputs together." \
  "An arc is matched when it lies within 0.5 ps or a quarter of the model's change, as in the comparison." \
  "" \
  [format "%-18s %-26s %-16s %9s %9s %9s %9s %9s  %s" port arc table "one by one" together change "both edges" \
     "edge" verdict]]
set matched 0
set details {}
foreach arc $traced path $paths {
  set port [dict get $arc port]
  set together [dict get $path together]
  set alone [dict get $path one_by_one]
  set same [dict get $path same]
  set change [dict get $arc change]
  set edge_change [expr {[dict get $alone slack] - [dict get $together slack]}]
  set fits [expr {abs($change - $edge_change) <= max(0.5, 0.25 * abs($change))}]
  incr matched $fits
  lappend out [format "%-18s %-26s %-16s %9.3f %9.3f %+9.3f %+9.2f %+9.3f  %s" $port [dict get $arc label] \
    [dict get $arc table] [dict get $arc reference] [dict get $arc other] $change [dict get $arc foretold] \
    $edge_change [expr {$fits ? "matched by the edge" : "UNMATCHED"}]]

  lappend details "" "Arc $port [dict get $arc label] [dict get $arc table], [dict get $arc delay] paths from the\
    [string range [dict get $arc from] 1 4] at the port"
  lappend details [format "  slack one by one %.3f ps to %s" [dict get $alone slack] \
    [get_full_name [lindex [dict get $alone pins] end]]]
  lappend details [format "  slack together   %.3f ps to %s" [dict get $together slack] \
    [get_full_name [lindex [dict get $together pins] end]]]
  set arrival_change [expr {[lindex [dict get $together arrivals] end] - [lindex [dict get $same arrivals] end]}]
  set slack_change [expr {[dict get $together slack] - [dict get $same slack]}]
  set required_change [expr {$arrival_change + ([dict get $arc delay] eq "max" ? $slack_change : -$slack_change)}]
  lappend details [format "  same path one by one %.3f ps, with the inputs together arrival %+.3f ps, required %+.3f ps" \
    [dict get $same slack] $arrival_change $required_change]
  lappend details [format "  %-34s %-22s %-10s %10s %10s %9s  %-12s %s" cell type arc "one by one" together change \
    "joint inputs" "start points of the joint net"]
  foreach row [cell_changes $together $same] {
    lappend details [format "  %-34s %-22s %-10s %10.3f %10.3f %+9.3f  %-12s %s" [dict get $row cell] \
      [dict get $row type] [dict get $row arc] [dict get $row alone] [dict get $row together] \
      [expr {[dict get $row together] - [dict get $row alone]}] [dict get $row joint] [dict get $row starts]]
  }
  lappend details "" "  Path with the inputs together" [dict get $together text]
  lappend details "  The same path one by one" [dict get $same text]
}
set unmatched [expr {[llength $traced] - $matched}]
lappend out "" "[llength $traced] arcs traced, $matched matched by their own edge, $unmatched unmatched"
set handle [open $report_file w]
puts $handle [join [concat $out $details] \n]
close $handle
puts "model_arc_trace: [llength $traced] arcs traced, $matched matched by their own edge, report in $report_file"
