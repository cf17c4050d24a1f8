# Timing model of wou at one corner
source [file join [file dirname [info script]] handoff_views.tcl]
set lib_file $handoff_dir/lib/wou_$corner.lib
puts "handoff_liberty: corner $corner"

# Read the corner, the layout and its parasitics
read_handoff_libraries $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Take the corner's stand-alone functional constraints without the drivers
# A driving cell would be counted into every arc of the model, the one on the
# clock port most of all, and the chip sets its own drivers.
set handle [open $handoff_dir/sdc/wou_func_$corner.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped == 0} {
  error "handoff_liberty: no set_driving_cell line in $handoff_dir/sdc/wou_func_$corner.sdc"
}
set model_sdc $handoff_dir/lib/wou_${corner}_model.sdc
set handle [open $model_sdc w]
puts $handle "# Constraints of the timing model at $corner: sdc/wou_func_$corner.sdc less its $dropped set_driving_cell lines"
puts $handle [join $kept \n]
close $handle
read_sdc $model_sdc

# Write the model, and the least period of each clock for the read-back
write_timing_model -library_name wou_$corner -cell_name wou $lib_file
report_clock_min_period > $handoff_dir/reports/period_$corner.rpt
puts "handoff_liberty: wrote $lib_file"
