# Timing reports and stand-alone constraints of wou at one corner and mode
source [file join [file dirname [info script]] handoff_views.tcl]
set mode $::env(HANDOFF_MODE)
set project_sdc $::env(HANDOFF_SDC)
set report_dir [expr {[info exists ::env(HANDOFF_REPORT_DIR)] ? $::env(HANDOFF_REPORT_DIR) : "$handoff_dir/reports"}]
set sdc_dir [expr {[info exists ::env(HANDOFF_SDC_DIR)] ? $::env(HANDOFF_SDC_DIR) : "$handoff_dir/sdc"}]
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
puts "handoff_timing: setup and hold at $corner ($::env(SIGNOFF_ROLE)), mode $mode"

# Take the clock-pin limit of this corner, if the views are to carry it
set clock_ramps {}
if {[info exists ::env(HANDOFF_CLOCK_SLEW)]} {
  set handle [open $::env(HANDOFF_CLOCK_SLEW)]
  foreach {clock slew} [read $handle] {
    dict set clock_ramps $clock $slew
  }
  close $handle
  if {[lsort [dict keys $clock_ramps]] ne {core_clk reg_clk}} {
    error "handoff_timing: $::env(HANDOFF_CLOCK_SLEW) gives no limit of core_clk and reg_clk"
  }
  puts "handoff_timing: clock ports driven by ramps of [dict get $clock_ramps core_clk] and [dict get $clock_ramps reg_clk] ps"
}

# Read the corner, the netlist, its parasitics and the project's constraints
read_handoff_libraries $corner
read_verilog $handoff_dir/wou.v
link_design wou
read_handoff_parasitics $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Drive the clock ports by a ramp of the limit in place of the driving cell
if {[dict size $clock_ramps] > 0} {
  read_sdc_with_clock_ramps $project_sdc $clock_ramps
} else {
  read_sdc $project_sdc
}

# Read the parasitics again
# The port budgets ask the timer for clock arrivals, after which it keeps the
# reduced model of each net, and a load or driver set later would not reach it.
read_handoff_parasitics $::env(HANDOFF_SPEF)

# Start each report with what it was made from
proc report_header {file title} {
  set handle [open $file w]
  puts $handle $title
  puts $handle ""
  puts $handle "Script      scripts/handoff_timing.tcl"
  puts $handle "Layout      $::env(HANDOFF_LAYOUT)"
  puts $handle "Corner      $::corner ($::env(SIGNOFF_ROLE) grade of constraints/grade.tcl)"
  puts $handle "Mode        $::mode ($::project_sdc)"
  puts $handle "Parasitics  $::env(HANDOFF_SPEF)"
  if {[dict size $::clock_ramps] > 0} {
    puts $handle "Clock pins  ramps of [join [lmap {clock slew} $::clock_ramps {format "%s ps at %s" $slew $clock}] {, }]"
  }
  puts $handle ""
  close $handle
}

# Report setup and hold at the corner
set grade [dict get {SS "with the grade" TT unaged FF unaged} $corner]
foreach {kind check} {max setup min hold} {
  set file $report_dir/${check}_${corner}_${mode}.rpt
  report_header $file "[string totitle $check] at $corner $grade, mode $mode"
  report_worst_slack -$kind -digits 2 >> $file
  report_tns -$kind -digits 2 >> $file
  report_clock_skew -$check -digits 2 >> $file
  report_checks -path_delay $kind -group_path_count 5 -format end -digits 2 >> $file
  report_checks -path_delay $kind -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
    -digits 2 >> $file
  puts "handoff_timing: wrote $file"
}

# Report the sample ports both ways and the least periods for the read-back of the timing model
if {$mode eq "func"} {
  set file $report_dir/least_period_$corner.rpt
  report_header $file "Least period of each clock at $corner $grade, mode $mode"
  report_clock_min_period >> $file

  set file $report_dir/ports_${corner}_$mode.rpt
  report_header $file "Sample ports, both path kinds, mode $mode"
  foreach name $sample_ports {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach path_kind {max min} {
      report_checks -path_delay $path_kind $side $port -format full_clock_expanded -fields {slew cap} \
        -digits 2 >> $file
    }
  }
  puts "handoff_timing: wrote $file"
}

write_slack_summary $report_dir/slack_${corner}_$mode.txt $sample_ports

# Write the constraints as they stand in this session
set sdc_file $sdc_dir/wou_${mode}_$corner.sdc
write_sdc -digits 4 $sdc_file.raw
set handle [open $sdc_file.raw]
set text [read $handle]
close $handle
file delete $sdc_file.raw

# Make the file the same from every session
# The writer stamps the date and lists the derates of library cells in no fixed
# order, so the date line goes and those derates are sorted in their places.
set lines [split $text \n]
set dated [lsearch -all -regexp $lines {^#\s+(Mon|Tue|Wed|Thu|Fri|Sat|Sun) \S+ +\d+ [\d:]+ \d{4}$}]
if {[llength $dated] != 1} {
  error "handoff_timing: [llength $dated] date lines in the written constraints, 1 expected"
}
set lines [lreplace $lines $dated $dated]
set places [lsearch -all -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
set sorted [lsort [lmap place $places {lindex $lines $place}]]
foreach place $places line $sorted {
  lset lines $place $line
}
set text [join $lines \n]

# Refuse anything that would need another file or a Tcl expression
set faults {}
foreach line [split $text \n] {
  if {[regexp {^\s*#} $line]} continue
  regsub -all {\{[^\{\}]*\}} $line {{}} bare
  if {[regexp {(^|\s)source\s} $bare] || [string first "\$" $bare] >= 0} {
    lappend faults $line
  }
  foreach command [regexp -all -inline {\[\s*[^\s\]]+} $bare] {
    set word [string trimleft $command {[ }]
    if {$word ni {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list current_design}} {
      lappend faults $line
    }
  }
}
if {[llength $faults] > 0} {
  error "handoff_timing: [llength $faults] lines of $sdc_file need more than the file, first: [lindex $faults 0]"
}

# Name the reference registers and their clock arrival in the header
# The port delays stay counted from a register's clock, as sign-off times
# them, because a fixed number would lose the clock path that an output check
# shares with that register.
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
set handle [open $sdc_file w]
puts $handle "# Constraints of wou, mode $mode, at $corner ($::env(SIGNOFF_ROLE) grade), written by make handoff in one timing"
puts $handle "# session (scripts/handoff_timing.tcl) from $project_sdc for the layout $::env(HANDOFF_LAYOUT)."
if {[dict size $clock_ramps] > 0} {
  puts $handle "# The clock ports take the block's clock-pin limit at this corner as their input transition."
}
puts $handle "# Port delays count from the clock at the reference register, whose arrival at this corner is (ps):"
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins $name]
  puts $handle [format "#   %s  early %.2f  late %.2f" $name [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
}
puts -nonewline $handle $text
close $handle
puts "handoff_timing: wrote $sdc_file, [llength $references] reference registers"

# Time scan_en into the scan flops and clock gates
# The shift constraints time scan_en as a port of the mode. Should a constraint
# file hold it at a constant again, that is lifted here so that its loads are
# still reported.
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  set held [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]]
  if {$held in {0 1}} {
    unset_case_analysis $scan_enable
    puts "handoff_timing: scan_en was held at $held, lifted for its own report"
  }
  set file $report_dir/scan_en_$corner.rpt
  report_header $file "scan_en into the scan flops and clock gates, mode shift"
  foreach path_kind {max min} {
    report_checks -path_delay $path_kind -from $scan_enable -format end -group_path_count 3 \
      -digits 2 >> $file
    report_checks -path_delay $path_kind -from $scan_enable -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 >> $file
  }
  puts "handoff_timing: wrote $file"
}
