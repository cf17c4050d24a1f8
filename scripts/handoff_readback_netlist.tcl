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
