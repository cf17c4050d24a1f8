# Clock tree of wou
source [file join [file dirname [info script]] settings.tcl]
set view_corners {slow fast}
open_stage 3_4_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
grade_clock_routing
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the
# registers that feed them, so they are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins set aside"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args

# Hold the clock gates at the sizes the tree was built for
# A gate sized up later loads its leaf net past the clock slew limit.
set_dont_use ICG*

# Find the leaf nets below a clock net
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] || [$iterm isClocked]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Climb a clock branch through its buffers, as far as a gate or the root
proc branch_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Give each SRAM clock pin a buffer at the mouth of its pin channel, on a branch above the leaves
# The buffer hangs on the net two levels above the nearest leaf buffer, so the SRAM is clocked
# about one buffer ahead of the registers round it, as Equuleus-WOU plan, Clock plan asks for the
# macros' input hold. The clock pins sit at the far end of a channel that is closed to cells,
# and a leaf net that ran up to them, or took the SRAM buffers on top of its registers, would
# break the clock slew limit. Each clock pin has a buffer of its own, because a register file's
# clock pin loads 25 fF.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set by_macro [dict create]
foreach pair $macro_clocks {
  lassign $pair iterm net
  dict lappend by_macro [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pair
}
set south_branches [dict create]
set leaves_below [dict create]
dict for {name pairs} $by_macro {
  set net [lindex $pairs 0 1]
  if {![dict exists $leaves_below [$net getName]]} {
    dict set leaves_below [$net getName] [clock_leaves $net]
  }
}
dict for {name pairs} $by_macro {
  set inst [[lindex $pairs 0 0] getInst]
  set box [$inst getBBox]
  lassign [[lindex $pairs 0 0] getAvgXY] found pin_x pin_y
  set pin_east [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
  set x [expr {$pin_east ? [$box xMax] + $halo : [$box xMin] - $halo}]
  set y $pin_y
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
      set x $pin_x
      set y [expr {[$box yMin] > $core_middle ? [$box yMin] - $halo : [$box yMax] + $halo}]
      break
    }
  }
  set best [lindex $pairs 0 1]
  set best_distance inf
  foreach leaf [dict get $leaves_below [[lindex $pairs 0 1] getName]] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best [branch_above $leaf $sram_clock_levels]
          set best_distance $distance
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master [string map {/ _} $name]_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set clock_net [odb::dbNet_create $block [string map {/ _} $name]]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pair $pairs {
    [lindex $pair 0] connect $clock_net
  }
  puts [format "cts: %s clocked from %s through a buffer at (%.1f, %.1f)" $name [$best getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    dict lappend south_branches [$best getName] $buffer
  }
}

# Drive the south row's SRAM buffers through one driver for each branch
# Up to six of them hung on one branch net, and its long wire then missed the clock slew limit
# at their inputs. The driver stands among them at the channel mouths and loads the branch once.
# It hangs one buffer higher than the branch, because on the branch itself it clocked the register
# files one buffer later than the other SRAMs, at the registers' mean or after it.
dict for {branch buffers} $south_branches {
  set branch_net [branch_above [$block findNet $branch] 1]
  set sum_x 0
  set sum_y 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    incr sum_x $bx
    incr sum_y $by
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_buffer] ${branch}_sram_driver]
  $driver setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $branch_net
  set driven [odb::dbNet_create $block ${branch}_sram]
  $driven setSigType CLOCK
  [$driver findITerm Y] connect $driven
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $driven
  }
  puts "cts: [llength $buffers] SRAM buffers of $branch driven through [$driver getName]"
}
detailed_placement
global_connect

# Time with the built tree and repair
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers
grade_clock_routing
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_limits
detailed_placement
check_placement -verbose

# Report timing and the tree
estimate_parasitics -placement
set report_dir $layout_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/4_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/4_1_cts_hold.rpt
report_clock_skew -digits 1 > $report_dir/4_1_cts_skew.rpt
report_check_types -max_slew -violators > $report_dir/4_1_cts_slew.rpt
write_stage_metrics 4_1_cts

finish_stage 4_1_cts -macros -placement
