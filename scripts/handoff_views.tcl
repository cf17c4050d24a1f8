# Hand-off session set-up

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set sample_ports [expr {[info exists ::env(HANDOFF_PORTS)] ? $::env(HANDOFF_PORTS) : ""}]

# Read the kit's cell libraries of one corner and the macros' typical views
source [file join [file dirname [info script]] corner_libraries.tcl]
proc read_handoff_libraries {corner} {
  set count [read_corner_libraries $::platform_dir $corner]
  puts "handoff: read $count libraries at $corner"
}

# Read the parasitics of one corner
proc read_handoff_parasitics {file} {
  read_spef $file
  puts "handoff: read $file"
}

# Report the worst slack of every path group and at each sample port
# The stand-alone constraints are accepted only if a session that reads them
# gives the same lines as the session that read the project's constraints.
proc write_slack_summary {file ports} {
  set handle [open $file w]
  close $handle
  foreach kind {max min} {
    report_checks -path_delay $kind -group_path_count 1 -format end -digits 3 >> $file
    foreach name $ports {
      set port [get_ports $name]
      if {[get_property $port direction] eq "input"} {
        report_checks -path_delay $kind -from $port -format end -digits 3 >> $file
      } else {
        report_checks -path_delay $kind -to $port -format end -digits 3 >> $file
      }
    }
  }
  puts "handoff: wrote $file"
}

# Read a timing model as one cell of a chip whose ports join it one to one
# The netlist is read by plain string search, because a regular expression
# over the whole file ran for minutes in the timer's Tcl.
proc read_model_in_chip {corner lib_file top_file} {
  set handle [open $::handoff_dir/wou.v]
  set netlist "\n[read $handle]"
  close $handle
  set start [string first "\nmodule wou (" $netlist]
  set header_end [string first ");" $netlist $start]
  set stop [string first "\nendmodule" $netlist $header_end]
  if {$start < 0 || $header_end < 0 || $stop < 0} {
    error "handoff: no module wou in $::handoff_dir/wou.v"
  }
  set port_list [string range $netlist [expr {$start + 13}] [expr {$header_end - 1}]]
  set declarations {}
  foreach line [split [string range $netlist $header_end $stop] \n] {
    if {[regexp {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $line]} {
      lappend declarations $line
    }
  }
  set names [lmap word [split $port_list ,] {string trim $word}]
  set handle [open $top_file w]
  puts $handle "module chip ([join $names {, }]);"
  puts $handle [join [lmap line $declarations {string trim $line}] \n]
  puts $handle "wou u_wou ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  puts "handoff: [llength $names] ports, [llength $declarations] declarations in $top_file"

  # Read the model with the kit's cells, which give the input drivers
  read_handoff_libraries $corner
  read_liberty $lib_file
  read_verilog $top_file
  link_design chip
}

# Take the clocks, drivers, loads and derates of the block's constraints
# Only the design-wide derates are taken, because the grade applies them to
# every cell, the model included, and the macro derates name cells that the
# chip's netlist does not hold. The clocks are propagated as behind the chip's
# tree, since an ideal clock takes the model's own tree delay off its arcs.
proc take_chip_constraints {sdc_file} {
  set handle [open $sdc_file]
  set taken 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^(create_clock|set_driving_cell|set_input_transition|set_load)\s} $line] ||
        [regexp {^set_timing_derate [^\[]*$} $line]} {
      uplevel #0 $line
      incr taken
    }
  }
  close $handle
  set_propagated_clock [all_clocks]
  puts "handoff: $taken lines of $sdc_file taken"
}

# Read the project's constraints with ramps in place of the clock ports' driving cell
# The timer takes a driving cell over an input transition, so set_driving_cell
# is kept off the clock ports while the constraints are read, and the ramps
# are set in its place, before the port budgets ask for clock arrivals. Its
# arguments are kept in ::clock_drive, so that the stand-in can be put back.
proc read_sdc_with_clock_ramps {sdc_file ramps} {
  set ::clock_ramps $ramps
  set ::clock_drive {}
  rename set_driving_cell project_set_driving_cell
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {![dict exists $::clock_ramps [get_full_name $port]]} {
        lappend ports $port
      }
    }
    set ::clock_drive [lrange $args 0 end-1]
    project_set_driving_cell {*}$::clock_drive $ports
    dict for {clock slew} $::clock_ramps {
      set_input_transition $slew [get_ports $clock]
    }
  }
  read_sdc $sdc_file
  rename set_driving_cell {}
  rename project_set_driving_cell set_driving_cell
  if {$::clock_drive eq ""} {
    error "handoff: no set_driving_cell in $sdc_file, so the clock ramps were not set"
  }
}
