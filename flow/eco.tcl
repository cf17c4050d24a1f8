# Routed ECO of wou
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set view_corners {slow fast}

# Pick the mode of this round
# The functional round mends setup, hold and limits. The shift round, on its result, mends hold
# under the scan shift constraints alone, because constraints once read can't be taken back.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set stage [dict get {func 5_4_eco shift 5_5_eco_shift} $mode]
set mode_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
open_stage [dict get {func 5_3_repair shift 5_4_eco} $mode] $mode_sdc

set block [ord::get_db_block]
set report_dir $layout_dir/reports
set_routing_layers -signal $signal_layers
grade_clock_routing
hold_clock_trunks
set_dont_use ICG*
lassign [split $signal_layers -] bottom_layer top_layer
set rules $platform_dir/rcx_patterns.rules

# Read sign-off's parasitics where given, else extract
# ECO_SPEF_DIR names a sign-off run's parasitics folder, with one SPEF for each corner.
proc read_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $::view_corners {
      set spef [lindex [glob -nocomplain $::env(ECO_SPEF_DIR)/*${corner}*.spef] 0]
      if {$spef eq ""} {
        error "eco: no SPEF for corner $corner in $::env(ECO_SPEF_DIR)"
      }
      read_spef -corner $corner $spef
    }
    puts "eco: parasitics read from $::env(ECO_SPEF_DIR)"
  } else {
    extract_for_timing $::rules
  }
}

# Count what is left to mend
# Limits are counted with scan_en free, as repair_limits sees them.
proc eco_misses {} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  unset_case_analysis [get_ports scan_en]
  set limits [sta::max_slew_violation_count]
  incr limits [sta::max_capacitance_violation_count]
  read_constraints $::mode_sdc
  return [list $setup $hold $limits]
}

# Size up the driver of each clock net that misses the clock slew limit
# The limit repair leaves clock nets alone. Only buffers and clock gates are sized, one step a
# round for up to three rounds on the same wires, and only where the limit is missed, because
# a larger input loads the net above. Sizing every driver over 38 ps broke the limit on the
# nets above them.
set clock_upsizes {
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
}
set clock_slew_limit 45
proc size_up_clock_drivers {} {
  set limit [string map {. \\.} [format %.2f $::clock_slew_limit]]
  set block [ord::get_db_block]
  set report $::report_dir/${::stage}_clock_slew.rpt
  set sized [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    report_check_types -max_slew -violators > $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set swaps 0
    set this_round [dict create]
    foreach line $lines {
      if {![regexp "^(\\S+)\\s+$limit\\s+\\S+\\s+-\\S+ \\(VIOLATED\\)" $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 0} continue
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $this_round [$inst getName]] || ![dict exists $::clock_upsizes $master]} continue
        dict set this_round [$inst getName] 1
        $inst swapMaster [[ord::get_db] findMaster [dict get $::clock_upsizes $master]]
        dict set sized [$inst getName] 1
        incr swaps
        puts "eco: [$inst getName] sized from $master to [dict get $::clock_upsizes $master] for $pin_name"
      }
    }
    if {$swaps == 0} break
  }
  puts "eco: [dict size $sized] clock drivers sized up"
}

read_parasitics
lassign [eco_misses] setup_before hold_before limits_before
puts [format "eco: %s before, setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $mode $setup_before $hold_before $limits_before]
if {$mode eq "shift"} {
  set setup_before 0
  set limits_before 0
}

if {$setup_before >= 0 && $hold_before >= 0 && $limits_before == 0} {
  puts "eco: nothing to mend, the routed design is passed on as it is"
} else {
  # Note each net's pins and places, to find the nets that the edits touch
  proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    return [lsort $pins]
  }
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }

  # Note each cell's master, so that only new and resized cells move
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Edit inside an incremental route
  global_route -start_incremental -allow_congestion
  if {$limits_before > 0} {
    repair_limits
    size_up_clock_drivers
  }
  if {$setup_before < 0} {
    repair_timing -setup -skip_pin_swap {*}$eco_setup_args
  }
  if {$hold_before < 0} {
    repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_args
  }

  # Legalize the new and resized cells around the others
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
  puts "eco: $rewired nets to route again"
  global_route -end_incremental -allow_congestion

  # Route the changed nets and check the whole design
  detailed_route -output_drc $report_dir/${stage}_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  check_placement -verbose
}

check_routes $stage $report_dir/${stage}_drc.rpt

# Write the stage before extraction, which drops the router's patches
# The constraint check times on estimates, which leave the wires alone.
estimate_parasitics -placement
finish_stage $stage -macros -placement

extract_for_timing $rules
lassign [eco_misses] setup_after hold_after limits_after
puts [format "eco: %s after, setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $mode $setup_after $hold_after $limits_after]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_limits.rpt
write_stage_metrics $stage
