# Via resistance for extraction
# The technology LEF of ASAP7 states no cut resistance, so every via would be
# extracted at 0 ohm. The platform's RC settings hold the kit's values (kohm).
proc set_via_resistance {platform_dir tag} {
  set handle [open $platform_dir/setRC.tcl]
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $handle]]
  close $handle
  if {[llength $cuts] == 0} {
    error "$tag: no via resistance in $platform_dir/setRC.tcl"
  }
  foreach {line name kohm} $cuts {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "$tag: $platform_dir/setRC.tcl names via layer $name, which the technology LEF lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    puts [format "%s: %s %.1f ohm a cut" $tag $name [$layer getResistance]]
  }
}
