# Clock tree pins of the loaded design

proc is_sequential {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  set name [get_name $lib_cell]
  return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match DLL* $name] ||
                [string match DHL* $name] || [string match ASYNC* $name] || [string match fake* $name]}]
}

# Walk every clock tree from its port
# Buffers, inverters, gates and muxes pass the clock on from each of their
# outputs. Register, latch and macro clock pins end a branch. The tree pins
# come as {pin clock level kind cell}, kind being sink, input or output, and
# the sinks as {pin clock}.
proc clock_tree_pins {} {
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
  return [list $tree_pins $sink_pins]
}
