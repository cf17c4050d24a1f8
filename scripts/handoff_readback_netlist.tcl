# Timing of the hand-off netlist as the chip reads it
source [file join [file dirname [info script]] handoff_views.tcl]
set mode $::env(HANDOFF_MODE)
puts "handoff_readback_netlist: corner $corner, mode $mode"

# Read the netlist, the corner's parasitics and the stand-alone constraints
read_handoff_libraries $corner
read_verilog $handoff_dir/wou.v
link_design wou
read_spef $handoff_dir/spef/wou_$corner.spef
read_sdc $handoff_dir/sdc/wou_${mode}_$corner.sdc

write_slack_summary $handoff_dir/reports/readback/slack_${corner}_$mode.txt $sample_ports

# Write the clock arrival at the views' reference registers
# Views whose clock ports were edited keep the reference registers of the
# session that wrote them, and the read-back needs their arrival in this one.
set handle [open $handoff_dir/sdc/wou_${mode}_$corner.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
close $handle
set file $handoff_dir/reports/readback/references_${corner}_$mode.txt
set handle [open $file w]
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins $name]
  puts $handle [format "%s early %.3f late %.3f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $handle
puts "handoff_readback_netlist: wrote $file, [llength $references] reference registers"
