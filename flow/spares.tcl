# Spare cells of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 3_2_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# Collect the areas closed to spares
# Macros count with their halos, and the taps and the cells already fixed stand as they are.
set closed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether a box lies in the core, clear of every closed area
proc is_open {x0 y0 x1 y1} {
  set core $::core
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach area $::closed {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
      return 0
    }
  }
  return 1
}

# Index the rows by height
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

# Split the cluster into two lines of about equal width
set cluster {}
foreach {kind cell count} $spare_cluster {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "3_3_spares: no master ${cell}_ASAP7_75t_$spare_flavour"
  }
  for {set index 0} {$index < $count} {incr index} {
    set name [expr {$count > 1 ? "$kind$index" : $kind}]
    lappend cluster [list $name $master]
  }
}
set lines {{} {}}
set widths {0 0}
foreach item $cluster {
  set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset lines $line [concat [lindex $lines $line] [list $item]]
  lset widths $line [expr {[lindex $widths $line] + [[lindex $item 1] getWidth]}]
}
set line_width [tcl::mathfunc::max {*}$widths]

# Find a free place for a cluster near a point
# Two abutted rows take the lines. The search widens in steps of one row and two um.
proc find_place {x y} {
  set step [expr {round(2.0 * $::dbu)}]
  set start [lsearch -sorted -integer -bisect $::row_ys $y]
  for {set ring 0} {$ring <= 8} {incr ring} {
    foreach row_shift [list 0 -$ring $ring] {
      foreach x_shift [list 0 [expr {-$ring * $step}] [expr {$ring * $step}]] {
        set index [expr {$start + $row_shift}]
        if {$index < 0 || $index + 1 >= [llength $::row_ys]} continue
        set row_y [lindex $::row_ys $index]
        lassign [dict get $::rows $row_y] row_x site_width
        set x0 [expr {$x + $x_shift - $::line_width / 2}]
        set x0 [expr {$row_x + (($x0 - $row_x) / $site_width) * $site_width}]
        set x1 [expr {$x0 + $::line_width}]
        if {[is_open $x0 $row_y $x1 [expr {$row_y + 2 * $::row_height}]]} {
          return [list $x0 $index]
        }
      }
    }
  }
  return {}
}

# Lay the grid over the core and keep the points in the cell area
set pitch_x [expr {round([lindex $spare_pitch 0] * $dbu)}]
set pitch_y [expr {round([lindex $spare_pitch 1] * $dbu)}]
set columns [expr {int([$core dx] / $pitch_x)}]
set grid_rows [expr {int([$core dy] / $pitch_y)}]
set offset_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set offset_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch_y) / 2}]
set clusters {}
set skipped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {$offset_x + $column * $pitch_x}]
    set y [expr {$offset_y + $grid_row * $pitch_y}]
    if {![is_open $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
      incr skipped
      continue
    }
    set place [find_place $x $y]
    if {$place eq ""} {
      error "3_3_spares: no room for cluster ${column}_$grid_row within 8 rows and 16 um of its point"
    }
    lappend clusters [list $column $grid_row {*}$place]
  }
}
puts "3_3_spares: grid of $columns by $grid_rows points, [llength $clusters] clusters, $skipped points over macros, halos or blockages"

# Place each cluster, fixed, with every input on its own tie-low net
# The flops' clock pins go to the tie too. A spare flop on a clock net that is held against
# repair stops the tree builder.
set tie_cells {TIELOx1 TIEHIx1}
set record {}
set centres {}
foreach entry $clusters {
  lassign $entry column grid_row x0 index
  set prefix spare_${column}_$grid_row
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie_low ""
  for {set line 0} {$line < 2} {incr line} {
    set row_y [lindex $row_ys [expr {$index + $line}]]
    set orient [lindex [dict get $rows $row_y] 3]
    set x $x0
    foreach item [lindex $lines $line] {
      lassign $item name master
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend record [list [$inst getName] [$master getName] {*}[$inst getLocation]]
      incr x [$master getWidth]
      set cell [lindex [split [$master getName] _] 0]
      if {$cell eq "TIELOx1"} {
        set tie_low $inst
      }
      if {$cell ni $tie_cells} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $tie_net
          }
        }
      }
    }
  }
  if {$tie_low eq ""} {
    error "3_3_spares: cluster $prefix has no tie-low cell"
  }
  [$tie_low findITerm L] connect $tie_net
  lappend centres [list $prefix [expr {$x0 + $line_width / 2}] [expr {[lindex $row_ys $index] + $row_height}]]
}
global_connect

# Hold the spares and their ties against repair and sizing
# The record travels with the database, so that each later stage can check the spares.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low]
odb::dbStringProperty_create $block spare_cells $record

# Measure the reach from every register to its nearest cluster
set registers 0
set cells 0
set reach 0
set reach_register ""
set reach_sum 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[$master getName] eq $tap_master} continue
  incr cells
  if {![regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach centre $centres {
    lassign $centre prefix cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  set reach_sum [expr {$reach_sum + $nearest}]
  if {$nearest > $reach} {
    set reach $nearest
    set reach_register [$inst getName]
  }
}

# Write the report
set by_master [dict create]
foreach item $record {
  dict incr by_master [lindex $item 1]
}
set spares [llength $record]
set report [open $layout_dir/reports/3_3_spares.rpt w]
puts $report "Spare cells of $design_name"
puts $report ""
puts $report [format "grid pitch       %.1f x %.1f um, %d columns by %d rows" {*}$spare_pitch $columns $grid_rows]
puts $report [format "clusters         %d, %d points over macros, halos or blockages" [llength $clusters] $skipped]
puts $report [format "cells            %d, %d a cluster, flavour %s" $spares [llength $cluster] $spare_flavour]
puts $report [format "share            %.2f%% of the %d cells placed at this stage (taps and spares out)" \
  [expr {100.0 * $spares / $cells}] $cells]
puts $report [format "reach            %.1f um, Manhattan, from %s" [expr {double($reach) / $dbu}] $reach_register]
puts $report [format "mean distance    %.1f um over %d registers" [expr {$reach_sum / $registers / $dbu}] $registers]
puts $report ""
puts $report [format "%-28s %6s" master cells]
dict for {master count} $by_master {
  puts $report [format "%-28s %6d" $master $count]
}
puts $report ""
puts $report [format "%-16s %10s %10s" cluster x_um y_um]
foreach centre $centres {
  lassign $centre prefix cx cy
  puts $report [format "%-16s %10.3f %10.3f" $prefix [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
close $report
puts [format "3_3_spares: %d cells in %d clusters, %.2f%% of %d cells, reach %.1f um" $spares [llength $clusters] \
  [expr {100.0 * $spares / $cells}] $cells [expr {double($reach) / $dbu}]]

finish_stage 3_3_spares -macros
