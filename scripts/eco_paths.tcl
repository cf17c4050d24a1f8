# Slack through every cell of an ECO patch at one corner
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set report $::env(PATHS_REPORT)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set kind [dict get {SS max TT max FF min} $corner]
puts "eco_paths: [dict get {max setup min hold} $kind] through the patch at $corner, mode $mode"

# Read the corner's libraries, the netlist, its parasitics and the constraints
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform_dir $corner
read_verilog $::env(PATHS_NETLIST)
link_design wou
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/wou_$mode.sdc

# Take the used spares and the rewired pins from the patch's lines
set handle [open $::env(PATHS_PATCH)]
set text [read $handle]
close $handle
set spares [regexp -all -inline -line {^instance = "(spare_[^"]+)"} $text]
set spares [lmap {- name} $spares {set name}]
set rewires {}
foreach {- instance pin} [regexp -all -inline {\[\[rewire\]\]\s*instance = "([^"]+)"\s*pin = "([^"]+)"} $text] {
  lappend rewires "$instance/$pin"
}
if {[llength $spares] == 0 || [llength $rewires] == 0} {
  error "eco_paths: no spare or rewire read from $::env(PATHS_PATCH)"
}

# Report the worst path through each output of a used spare and each rewired pin
# A point with no path of this kind is listed as having no check, such as the
# reg_clk to core_clk crossing for hold in the functional mode, which the
# constraints take out.
set handle [open $report w]
puts $handle [format "%-28s %-38s %10s  %s" point startpoint slack_ps endpoint]
set unconstrained 0
foreach point [concat [lmap name $spares {set name}] $rewires] {
  if {[string match spare_* $point]} {
    set pins [get_pins -quiet $point/* -filter "direction == output"]
  } else {
    set pins [get_pins -quiet $point]
  }
  if {[llength $pins] == 0} {
    error "eco_paths: no pin $point in the netlist"
  }
  set path [lindex [find_timing_paths -through $pins -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} {
    puts $handle [format "%-28s %-38s %10s  %s" $point - "no check" -]
    incr unconstrained
    continue
  }
  set slack [expr {[get_property $path slack]}]
  puts $handle [format "%-28s %-38s %10.1f  %s" $point [get_full_name [get_property $path startpoint]] \
    $slack [get_full_name [get_property $path endpoint]]]
}
close $handle
puts "eco_paths: [llength $spares] spares and [llength $rewires] rewired pins, $unconstrained with no check, wrote $report"
