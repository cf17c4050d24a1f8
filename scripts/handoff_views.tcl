# Hand-off session set-up

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set sample_ports [expr {[info exists ::env(HANDOFF_PORTS)] ? $::env(HANDOFF_PORTS) : ""}]

# Read the kit's cell libraries of one corner and the macros' typical views
# The releases are those that the layout flow reads. The kit holds a newer
# SIMPLE release at FF that the flow does not use.
proc read_corner_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz
                               SEQ 220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$release
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    read_liberty $file
  }
  puts "handoff: read [llength $files] libraries at $corner"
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
