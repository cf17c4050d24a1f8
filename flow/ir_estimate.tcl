# Static IR estimate of wou before routing
source [file join [file dirname [info script]] settings.tcl]

# Time at the typical corner
set slow_libs [corner_libs TT]
set ::grade_corner typical
open_stage 3_4_place
estimate_parasitics -placement

# Price cells at a flat activity and macros at their stated power
set_power_activity -input -activity $ir_activity
set_power_activity -global -activity $ir_activity
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
  }
}
report_power > $layout_dir/reports/ir_estimate_power.rpt

# Find the macro rows' inner edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_row_top 0.0
set north_row_bottom inf
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeregfile_128x64"} {
    set south_row_top [expr {max($south_row_top, double([$box yMax]) / $dbu)}]
  } elseif {$master eq "fakeram_256x64"} {
    set north_row_bottom [expr {min($north_row_bottom, double([$box yMin]) / $dbu)}]
  }
}

# Solve each rail from its pads, once for each resistance of the mesh layers
# The platform leaves M8 and M9 without resistance. The extraction rules' values are one case,
# and the 0.4 ohm a square of M9 in sign-off, 0.01 per um at the 0.04 um minimum width, on both
# layers is the other.
set report [open $layout_dir/reports/ir_estimate.txt w]
foreach {case m8 m9} $ir_mesh_cases {
  set_layer_rc -layer M8 -resistance $m8
  set_layer_rc -layer M9 -resistance $m9
  foreach net {VDD VSS} volts [list $typical_supply 0.0] {
    set sources $layout_dir/reports/ir_estimate_$net.vsrc
    set handle [open $sources w]
    set pads [open $layout_dir/reports/2_5_pdn_pads_$net.csv]
    foreach line [split [string trim [read $pads]] \n] {
      puts $handle "$line, $volts"
    }
    close $pads
    close $handle
    set voltages $layout_dir/reports/ir_estimate_${case}_$net.csv
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

    # Find the worst drop by region: south macro row, north macro row, the rest
    set worst [dict create south 0.0 north 0.0 logic 0.0]
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] < 3} continue
      set x [lindex $fields end-2]
      set y [lindex $fields end-1]
      set voltage [lindex $fields end]
      if {![string is double -strict $y] || ![string is double -strict $voltage]} continue
      set drop [expr {abs($voltage - $volts)}]
      set region [expr {$y < $south_row_top ? "south" : ($y > $north_row_bottom ? "north" : "logic")}]
      if {$drop > [dict get $worst $region]} {
        dict set worst $region $drop
      }
    }
    close $handle
    dict for {region drop} $worst {
      set line [format "%s %s %s worst drop %.2f mV, %.2f%% of %.2f V" $case $net $region [expr {1e3 * $drop}] \
        [expr {100.0 * $drop / $typical_supply}] $typical_supply]
      puts "ir_estimate: $line"
      puts $report $line
    }
  }
}
close $report
