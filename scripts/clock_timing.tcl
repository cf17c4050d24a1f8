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
# Buffers, inverters, gates and muxes pass the clock on from each of their
# outputs. Register, latch and macro clock pins end a branch.
proc is_sequential {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  set name [get_name $lib_cell]
  return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match DLL* $name] ||
                [string match DHL* $name] || [string match ASYNC* $name] || [string match fake* $name]}]
}

set tree_pins {}
set sink_pins {}
set seen [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set queue [list [list $source [get_name $clock] 0]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] pin clock_name level
      set queue [lrange $queue 1 end]
      # A port's own pin has no net in the timer, so take the port's net by name
      if {$level == 0} {
        set net [get_nets -quiet [get_full_name $pin]]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net eq ""} {
        puts "clock_timing: FAIL, no net on [get_full_name $pin]"
        exit 1
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set cell [get_cells -of_objects $load]
        set master [get_name [get_lib_cells -of_objects $cell]]
        if {[is_sequential $cell]} {
          lappend tree_pins [list $load $clock_name $level sink $master]
          lappend sink_pins [list $load $clock_name]
          continue
        }
        if {[string match ICG* $master] && [get_property $load lib_pin_name] ne "CLK"} continue
        lappend tree_pins [list $load $clock_name $level input $master]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set output_name [get_full_name $output]
          if {[dict exists $seen $output_name]} continue
          dict set seen $output_name 1
          lappend tree_pins [list $output $clock_name [expr {$level + 1}] output $master]
          lappend queue [list $output $clock_name [expr {$level + 1}]]
        }
      }
    }
  }
}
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
