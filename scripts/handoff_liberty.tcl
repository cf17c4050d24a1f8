# Timing model of wou at one corner
source [file join [file dirname [info script]] handoff_views.tcl]
set lib_file $handoff_dir/lib/wou_$corner.lib
set period_file $handoff_dir/reports/period_$corner.rpt
set least_file $handoff_dir/reports/least_period_$corner.rpt
puts "handoff_liberty: corner $corner"

# Read the corner, the layout and its parasitics
read_handoff_libraries $corner
read_db $::env(HANDOFF_ODB)
read_handoff_parasitics $::env(HANDOFF_SPEF)

# Take the corner's stand-alone functional constraints without the drivers
# A driving cell would be counted into every arc of the model, the one on the
# clock port most of all, and the chip sets its own drivers. Where the views
# carry the clock-pin limit, the model is written from the views at the stand-in.
set view_sdc [expr {[info exists ::env(HANDOFF_STANDIN_SDC)] ? $::env(HANDOFF_STANDIN_SDC) : "sdc/wou_func_$corner.sdc"}]
set handle [open $handoff_dir/$view_sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped == 0} {
  error "handoff_liberty: no set_driving_cell line in $handoff_dir/$view_sdc"
}
set model_sdc $handoff_dir/lib/wou_${corner}_model.sdc
set handle [open $model_sdc w]
puts $handle "# Constraints of the timing model at $corner, written by scripts/handoff_liberty.tcl:"
puts $handle "# $view_sdc less its $dropped set_driving_cell lines"
puts $handle [join $kept \n]
close $handle
read_sdc $model_sdc
read_handoff_parasitics $::env(HANDOFF_SPEF)

# Write the model, and this session's least period of each clock
# This session runs in the router. The open timer's writer leaves the grade out
# of its checks and failed the read-back at every corner (run record Hand-off
# timing against the sign-off).
proc write_period_report {file} {
  set handle [open $file w]
  puts $handle "Least period of each clock in the model session at $::corner, written by scripts/handoff_liberty.tcl"
  close $handle
  report_clock_min_period >> $file
}

# Write the derivative's models with both timings of gates whose inputs carry one signal
# The writer's default times the 64 active bits, which a reset clears at once,
# as switching together into the free-slot search, and then states a longer
# period and a lower clock-pin slew limit. That transition is never captured
# with reset released (run record Hand-off views of the derivative), so the
# model that is handed off times them one by one, as the sign-off does. The
# other model is kept for the comparison of every arc and limit. Both stay in
# models/, apart from the views in lib/. The minimum period and the clock-pin
# limit are set later, by scripts/handoff_model_edit.py.
if {[info exists ::env(HANDOFF_MODEL_HOOKS)]} {
  source $::env(HANDOFF_MODEL_HOOKS)
  foreach {setting suffix} {model_inputs_together together model_inputs_one_by_one written} {
    $setting
    set file $handoff_dir/models/wou_${corner}_$suffix.lib
    write_timing_model -library_name wou_$corner -cell_name wou $file
    puts "handoff_liberty: wrote $file with $setting"
  }
  write_period_report $period_file
  puts "handoff_liberty: wrote $period_file"

  # Write each port's worst slack in this session with both timings
  # A difference between the two models at a port is the router's own timing
  # of that port's paths when these slacks move by as much.
  set slack_file $handoff_dir/reports/model_settings_slack_$corner.csv
  set handle [open $slack_file w]
  puts $handle "port,setting,slack_min_ps,slack_max_ps"
  foreach setting {model_inputs_together model_inputs_one_by_one} {
    $setting
    foreach port [get_ports *] {
      puts $handle [format "%s,%s,%s,%s" [get_full_name $port] $setting [get_property $port slack_min] \
        [get_property $port slack_max]]
    }
  }
  close $handle
  puts "handoff_liberty: wrote $slack_file"
  exit
}

write_timing_model -library_name wou_$corner -cell_name wou $lib_file
write_period_report $period_file
puts "handoff_liberty: wrote $lib_file and $period_file"

# Set each clock's minimum_period to the block's least period
# The router's writer misses the least period of the timing session. On the
# release 1.1 layout it stated 600.13 ps for core_clk at FF against 599.13 ps,
# and 607.58 ps for reg_clk at SS, shorter than the 607.69 ps that the block
# meets. The value is taken from the timing session of this corner, which times
# the layout as the sign-off does, and the file must then differ in those values
# alone.
set handle [open $least_file]
set least [regexp -all -inline -line {^(\S+) period_min = (-?[\d.]+)} [read $handle]]
close $handle
set handle [open $lib_file]
set written [split [read $handle] \n]
close $handle
set trimmed [lmap line $written {string trim $line}]
set edited $written
foreach clock {core_clk reg_clk} {
  set at [lsearch -exact $least $clock]
  if {$at < 0} {
    error "handoff_liberty: no least period of $clock in $least_file"
  }
  set period [lindex $least $at+1]
  set pin [lsearch -all -exact $trimmed "pin(\"$clock\") \u007b"]
  if {[llength $pin] != 1} {
    error "handoff_liberty: [llength $pin] pins $clock in $lib_file"
  }
  set next_pin [lsearch -start [expr {$pin + 1}] -regexp $trimmed {^pin\(}]
  set type [lsearch -start $pin -exact $trimmed "timing_type : minimum_period;"]
  if {$type < 0 || ($next_pin >= 0 && $type > $next_pin)} {
    error "handoff_liberty: no minimum_period in pin $clock of $lib_file"
  }
  set values [lrange [lsearch -all -start $type -regexp $trimmed {^values\("[-\d.]+"\);$}] 0 1]
  if {[llength $values] != 2 || ($next_pin >= 0 && [lindex $values 1] > $next_pin)} {
    error "handoff_liberty: the minimum_period of pin $clock in $lib_file has no rise and fall value"
  }
  foreach line $values {
    regexp {"([-\d.]+)"} [lindex $written $line] -> stated
    lset edited $line [regsub {"[-\d.]+"} [lindex $written $line] "\"$period\""]
  }
  puts "handoff_liberty: $clock minimum_period $stated ps as written, $period ps set"
}

# Check that exactly the four period values differ
set changed {}
foreach old $written new $edited {
  if {$old ne $new} {
    lappend changed $new
  }
}
if {[llength $changed] != 4 || [llength [lsearch -all -regexp $changed {^\s*values\("[-\d.]+"\);$}]] != 4} {
  error "handoff_liberty: the edit of $lib_file changed [llength $changed] lines, the 4 period values expected"
}
set title "/* Timing model of wou at $corner, written by make handoff (scripts/handoff_liberty.tcl) for $::env(HANDOFF_LAYOUT) */"
set edited [lsearch -all -inline -not -glob $edited "/\* generated-by*"]
set handle [open $lib_file w]
puts $handle $title
puts -nonewline $handle [join $edited \n]
close $handle
puts "handoff_liberty: set 4 period values in $lib_file"
