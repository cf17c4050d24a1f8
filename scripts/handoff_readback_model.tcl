# Timing model of wou as the chip reads it
source [file join [file dirname [info script]] handoff_views.tcl]
set model_dir $handoff_dir/reports/readback
puts "handoff_readback_model: corner $corner"

# Read the model in a one-cell chip with the drivers, loads and derates of the views
# The stand-in's views drive the clock ports by the chip's driving cell; the
# views with the clock-pin limit drive them by a ramp of that slew.
set view_sdc [expr {[info exists ::env(HANDOFF_VIEW_SDC)] ? $::env(HANDOFF_VIEW_SDC) : "sdc/wou_func_$corner.sdc"}]
set suffix [expr {[info exists ::env(HANDOFF_READBACK_SUFFIX)] ? $::env(HANDOFF_READBACK_SUFFIX) : ""}]
read_model_in_chip $corner $handoff_dir/lib/wou_$corner.lib $model_dir/chip_$corner.v
take_chip_constraints $handoff_dir/$view_sdc

# Report every sample port against its clock at the pin
set file $model_dir/model_$corner$suffix.rpt
set handle [open $file w]
close $handle
foreach name $sample_ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock core_clk $port
    set side -from
  } else {
    set_output_delay 0 -clock core_clk $port
    set side -to
  }
  foreach path_kind {max min} {
    report_checks -path_delay $path_kind $side $port -format full_clock_expanded -fields {slew cap} \
      -digits 2 >> $file
  }
}
puts "handoff_readback_model: wrote $file"

# Report what the chip's timer flags against the model's own limits
set file $model_dir/limits_$corner$suffix.rpt
report_check_types -min_period -min_pulse_width -max_slew -max_capacitance -violators > $file
puts "handoff_readback_model: wrote $file"
