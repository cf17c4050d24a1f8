# Clock tree slew and latency at one corner and mode
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set out_dir $::env(CHECK_OUT)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
puts "clock_timing: corner $corner ($::env(SIGNOFF_ROLE)), mode $mode"

# Read the corner's libraries
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform_dir $corner

# Read the layout's netlist, parasitics and constraints
read_verilog $netlist
link_design wou
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/wou_$mode.sdc

# Walk every clock tree from its port
source [file join [file dirname [info script]] clock_tree.tcl]
lassign [clock_tree_pins] tree_pins sink_pins
puts "clock_timing: [llength $tree_pins] clock tree pins, [llength $sink_pins] register and macro clock pins"
if {[llength $sink_pins] == 0} {
  puts "clock_timing: FAIL, no clock pin found"
  exit 1
}

# Refuse a clock net without parasitics
report_parasitic_annotation -report_unannotated > $out_dir/annotation_${corner}_${mode}.txt
set handle [open $out_dir/annotation_${corner}_${mode}.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "clock_timing: FAIL, no parasitic annotation summary"
  exit 1
}
set bare [dict create]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    dict set bare $name 1
  }
}
set missing {}
foreach item $tree_pins {
  set name [get_full_name [lindex $item 0]]
  if {[lindex $item 3] eq "output" && [dict exists $bare $name]} {
    lappend missing $name
  }
}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {[dict exists $bare $port]} {
    lappend missing $port
  }
}
puts "clock_timing: $unannotated unannotated and $partial partially annotated drivers in the design"
if {[llength $missing] > 0} {
  puts "clock_timing: FAIL, [llength $missing] clock tree drivers without parasitics, first [lindex $missing 0]"
  exit 1
}

# Write each pin's worst slew
set handle [open $out_dir/slew_${corner}_${mode}.csv w]
puts $handle "pin,clock,level,kind,cell,slew_ps"
foreach item $tree_pins {
  lassign $item pin clock_name level kind master
  set slew [get_property $pin slew_max]
  puts $handle [format "%s,%s,%d,%s,%s,%.2f" [get_full_name $pin] $clock_name $level $kind $master $slew]
}
close $handle

# Write the clock arrival at every register and macro clock pin
set handle [open $out_dir/latency_${corner}_${mode}.csv w]
puts $handle "pin,clock,cell,rise_ps,rise_min_ps"
foreach item $sink_pins {
  lassign $item pin clock_name
  set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $handle [format "%s,%s,%s,%s,%s" [get_full_name $pin] $clock_name $master $late $early]
}
close $handle
puts "clock_timing: wrote $out_dir/slew_${corner}_${mode}.csv and latency_${corner}_${mode}.csv"
