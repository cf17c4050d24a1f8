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
