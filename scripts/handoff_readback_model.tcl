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

# Drive the clock ports by the cell that the integration notes name, if one is given
# The driver takes the place of the views' ramps and stands right at the pin,
# with a sharp edge into it, as the stand-in does in the block's constraints.
proc drive_clock_pins {cell edge} {
  set_driving_cell -lib_cell $cell -pin Y -input_transition_rise $edge -input_transition_fall $edge \
    [get_ports {core_clk reg_clk}]
}
if {[info exists ::env(HANDOFF_CLOCK_DRIVER)]} {
  drive_clock_pins $::env(HANDOFF_CLOCK_DRIVER) 0
  puts "handoff_readback_model: clock ports driven by $::env(HANDOFF_CLOCK_DRIVER)"
}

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

# Name the driver of this session beside its limits, for the read-back to match
if {[info exists ::env(HANDOFF_CLOCK_DRIVER)]} {
  set handle [open $model_dir/clock_driver_$corner$suffix.txt w]
  puts $handle $::env(HANDOFF_CLOCK_DRIVER)
  close $handle
}

# Read the clock pins' slew with each driver of a list, sharp and with a slow edge into it
# The slow edge is the grade's 45 ps, the slowest that a clock-tree pin of the
# chip may carry into the driver.
if {[info exists ::env(HANDOFF_DRIVER_CELLS)]} {
  set file $model_dir/clock_drivers_$corner.csv
  set handle [open $file w]
  puts $handle "cell,edge_ps,clock,slew_ps"
  foreach cell $::env(HANDOFF_DRIVER_CELLS) {
    foreach edge {0 45} {
      drive_clock_pins $cell $edge
      foreach clock {core_clk reg_clk} {
        puts $handle [format "%s,%s,%s,%.3f" $cell $edge $clock [get_property [get_pins u_wou/$clock] slew_max]]
      }
    }
  }
  close $handle
  puts "handoff_readback_model: wrote $file, [llength $::env(HANDOFF_DRIVER_CELLS)] drivers"
}
