# Global placement of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_6_scan

# Place without buffering
# The placer's own repair would keep its buffers, so limits and timing are repaired once the chains are in.
set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

finish_stage 3_1_gplace -macros
