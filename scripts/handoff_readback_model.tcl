# Timing model of wou as the chip reads it
source [file join [file dirname [info script]] handoff_views.tcl]
set model_dir $handoff_dir/reports/readback
puts "handoff_readback_model: corner $corner"

# Wrap the model in a top whose ports join it one to one
# The netlist is read by plain string search, because a regular expression
# over the whole file ran for minutes in the timer's Tcl.
set handle [open $handoff_dir/wou.v]
set netlist "\n[read $handle]"
close $handle
set start [string first "\nmodule wou (" $netlist]
set header_end [string first ");" $netlist $start]
set stop [string first "\nendmodule" $netlist $header_end]
if {$start < 0 || $header_end < 0 || $stop < 0} {
  error "handoff_readback_model: no module wou in $handoff_dir/wou.v"
}
set port_list [string range $netlist [expr {$start + 13}] [expr {$header_end - 1}]]
set declarations {}
foreach line [split [string range $netlist $header_end $stop] \n] {
  if {[regexp {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $line]} {
    lappend declarations $line
  }
}
set names [lmap word [split $port_list ,] {string trim $word}]
set top_file $model_dir/chip_$corner.v
set handle [open $top_file w]
puts $handle "module chip ([join $names {, }]);"
puts $handle [join [lmap line $declarations {string trim $line}] \n]
puts $handle "wou u_wou ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
puts "handoff_readback_model: [llength $names] ports, [llength $declarations] declarations in $top_file"

# Read the model with the kit's cells, which give the input drivers
read_handoff_libraries $corner
read_liberty $handoff_dir/lib/wou_$corner.lib
read_verilog $top_file
link_design chip

# Take the clocks, drivers, loads and derates of the block's constraints
# Only the design-wide derates are taken, because the grade applies them to
# every cell, the model included, and the macro derates name cells that the
# chip's netlist does not hold. The clocks are propagated as behind the chip's
# tree, since an ideal clock takes the model's own tree delay off its arcs.
set handle [open $handoff_dir/sdc/wou_func_$corner.sdc]
set taken 0
foreach line [split [read $handle] \n] {
  if {[regexp {^(create_clock|set_driving_cell|set_load)\s} $line] ||
      [regexp {^set_timing_derate [^\[]*$} $line]} {
    eval $line
    incr taken
  }
}
close $handle
set_propagated_clock [all_clocks]
puts "handoff_readback_model: $taken lines of sdc/wou_func_$corner.sdc taken"

# Report every sample port against its clock at the pin
set file $model_dir/model_$corner.rpt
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
set file $model_dir/limits_$corner.rpt
report_check_types -min_period -min_pulse_width -max_slew -max_capacitance -violators > $file
puts "handoff_readback_model: wrote $file"
