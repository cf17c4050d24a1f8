# Abstract LEF of wou
source [file join [file dirname [info script]] handoff_views.tcl]
set lef_file $handoff_dir/wou.lef
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Print the size of the database for the read-back against the DEF
set die [$block getDieArea]
puts [format "handoff_lef: database die %d %d %d %d, components %d, pins %d, nets %d" \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax] [llength [$block getInsts]] \
  [llength [$block getBTerms]] [llength [$block getNets]]]

# Make every M8 and M9 strap of the supplies a pin shape
# The chip lands its bumps and straps on the M9 straps, and M8 then reads as
# supply metal rather than an obstruction. A database without supply pins
# gets them here from its straps.
foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "handoff_lef: the database has no net $name"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $use
    $bterm setIoType INOUT
    puts "handoff_lef: $name had no pin and gets one from its straps"
  }
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [[$box getTechLayer] getName]
    }
  }
  set bpin [odb::dbBPin_create $bterm]
  set added [dict create M8 0 M9 0]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {![dict exists $added $layer] || $layer in $pinned} continue
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      dict incr added $layer
    }
  }
  $bpin setPlacementStatus FIRM
  puts "handoff_lef: $name straps added as pin shapes: [dict get $added M8] on M8, [dict get $added M9] on M9;\
    shapes there already on [lsort -unique $pinned]"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $lef_file.full

# Keep the obstructions to the signal layers
# The writer blocks every layer in use, M8 and M9 too, which would bury the
# supply pins under an obstruction of their own layer. The writer's stamp
# line goes too, so that the file is the same from any build of the layout.
set handle [open $lef_file.full]
set lines [split [read $handle] \n]
close $handle
set kept {}
set in_obstruction 0
set layer ""
set dropped {}
set blocked {}
foreach line $lines {
  set words [string trim $line]
  if {[string match "# generated-by*" $words]} {
    continue
  }
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;} $words -> layer]} {
    if {$layer in {M8 M9}} {
      lappend dropped $layer
      continue
    }
    lappend blocked $layer
  } elseif {$in_obstruction && $layer in {M8 M9}} {
    continue
  }
  lappend kept $line
}
set handle [open $lef_file w]
puts $handle "# Abstract of wou, written by make handoff (scripts/handoff_lef.tcl) for $::env(HANDOFF_LAYOUT)"
puts -nonewline $handle [join $kept \n]
close $handle
file delete $lef_file.full
puts "handoff_lef: obstructions on $blocked, dropped on $dropped"

# Refuse an abstract without both supplies on M8 and M9
foreach name {VDD VSS} {
  if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" [join $kept \n] -> body]} {
    error "handoff_lef: $lef_file has no pin $name"
  }
  foreach layer {M8 M9} {
    if {![regexp "LAYER $layer ;" $body]} {
      error "handoff_lef: pin $name of $lef_file has no shape on $layer"
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    error "handoff_lef: $lef_file has no obstruction on $layer"
  }
}
puts "handoff_lef: wrote $lef_file"
