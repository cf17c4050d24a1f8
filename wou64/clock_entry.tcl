# Clock entry of the derivative
# Each clock enters through a buffer at its pin, in an island of rows at the foot of the
# middle south channel, and that buffer drives the channel wire into the tree's root at the
# channel mouth (Equuleus-WOU architecture plan, Release 2.1, Clock entry). The flow's stages
# call the procedures below through the stage hooks at the end of this file.
# The buffers stand in the island from the floorplan on, and join the clock nets only once the
# tree is built: the tree builder then builds the tree as for release 2.0, with its root at the
# channel mouth, and the entry buffer goes in between the pin and that root. The settings that
# size the island stand in wou64/settings.tcl.

proc entry_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc entry_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Move the south row's halves apart, so that the middle channel takes the island
# The flow places the row with one channel width in every pair; only the middle pair's
# channel widens, and the row stays centred on the core.
proc widen_entry_channel {} {
  set west {}
  foreach name {u_head1 u_data0 u_data1 u_data2 u_data3} {
    lappend west [find_macro fakeregfile_128x64 "(^|\[./\])${name}(\[./\]|$)"]
  }
  set east {}
  foreach name {u_data4 u_data5 u_data6 u_data7 u_head0} {
    lappend east [find_macro fakeregfile_128x64 "(^|\[./\])${name}(\[./\]|$)"]
  }
  set width [entry_um [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west end] getBBox] xMax]}]]
  set shift [expr {($::clock_entry_channel_width - $width) / 2.0}]
  # Each half moves outer macro first, so that no macro lands on its neighbour
  foreach group [list $west [lreverse $east]] sign {-1 1} {
    foreach inst $group {
      set box [$inst getBBox]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -orientation [$inst getOrient] \
        -location [list [expr {[entry_um [$box xMin]] + $sign * $shift}] [entry_um [$box yMin]]]
      $inst setPlacementStatus FIRM
    }
  }
  set width [entry_um [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west end] getBBox] xMax]}]]
  puts [format "clock entry: middle south channel widened to %.3f um" $width]
}

# Box of the middle south channel: between the middle pair, from the core's edge to the row's top
proc entry_channel {} {
  set block [ord::get_db_block]
  set west [[find_macro fakeregfile_128x64 {(^|[./])u_data3([./]|$)}] getBBox]
  set east [[find_macro fakeregfile_128x64 {(^|[./])u_data4([./]|$)}] getBBox]
  return [list [$west xMax] [[$block getCoreArea] yMin] [$east xMin] [$west yMax]]
}

# Top of the island
proc entry_island_top {} {
  set site_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [expr {[lindex [entry_channel] 1] + $::clock_entry_rows * $site_height}]
}

# Block the channel above the island
# The flow blocks only channels narrower than a tapped row; this one keeps its rows at the foot.
proc block_entry_channel {} {
  lassign [entry_channel] x0 y0 x1 y1
  odb::dbBlockage_create [ord::get_db_block] $x0 [entry_island_top] $x1 $y1
  puts [format "clock entry: channel blocked from %.3f to %.3f um, island of %d rows below" \
    [entry_um [entry_island_top]] [entry_um $y1] $::clock_entry_rows]
}

# Rows of the island
proc entry_island_rows {} {
  lassign [entry_channel] x0 y0 x1 y1
  set top [entry_island_top]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $top} {
      lappend rows $row
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
}

# Intervals of a row taken by fixed cells, west to east
proc entry_taken {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin]} {
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}

# Centre of a port's pin
proc entry_pin_xy {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place the entry buffers in the island
# Each buffer takes the free place in the island's rows whose input lies nearest its pin.
proc insert_entry_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_entry_master]
  set rows [entry_island_rows]
  if {[llength $rows] == 0} {
    error "clock entry: no row in the island"
  }
  set record {}
  foreach port $::clock_entry_ports {
    lassign [entry_pin_xy $port] pin_x pin_y
    set name clock_entry_$port
    set inst [odb::dbInst_create $block $master $name]
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      set taken [entry_taken $row]
      for {set x [$box xMin]} {$x + [$master getWidth] <= [$box xMax]} {incr x $site} {
        set free 1
        foreach interval $taken {
          if {$x < [lindex $interval 1] && $x + [$master getWidth] > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        $inst setLocation $x [$box yMin]
        lassign [[$inst findITerm A] getAvgXY] found a_x a_y
        set distance [expr {abs($a_x - $pin_x) + abs($a_y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x [$box yMin] [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      error "clock entry: no free place in the island for $name"
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    global_connect
    $inst setDoNotTouch 1
    lappend record [list $port $name $x $y]
    puts [format "clock entry: %s at (%.3f, %.3f), input %.3f um from its pin" $name \
      [entry_um $x] [entry_um $y] [entry_um $distance]]
  }
  odb::dbStringProperty_create $block clock_entry $record
}

# Put each entry buffer between its pin and the tree
# The pin's net keeps the pin and the buffer's input, and its loads, the root alone once the tree
# is built, move to the buffer's output with the net's routing rule.
proc splice_entry_buffers {} {
  set block [ord::get_db_block]
  foreach port $::clock_entry_ports {
    set inst [$block findInst clock_entry_$port]
    if {$inst eq "NULL" || [[$inst findITerm A] getNet] ne "NULL"} continue
    set pin_net [[$block findBTerm $port] getNet]
    set clock_net [odb::dbNet_create $block ${port}_entry]
    $clock_net setSigType CLOCK
    $clock_net setNonDefaultRule [$pin_net getNonDefaultRule]
    set loads {}
    foreach iterm [$pin_net getITerms] {
      lappend loads [[$iterm getInst] getName]
      $iterm disconnect
      $iterm connect $clock_net
    }
    $inst setDoNotTouch 0
    [$inst findITerm A] connect $pin_net
    [$inst findITerm Y] connect $clock_net
    $inst setDoNotTouch 1
    puts "clock entry: [$inst getName] put between $port and [join $loads {, }]"
  }
}

# Keep every other cell out of the island
# Placement blockages cover each row's free sites, around the taps and the entry buffers,
# since a fixed cell under a blockage is not legal.
proc block_entry_island {} {
  set block [ord::get_db_block]
  set count 0
  foreach row [entry_island_rows] {
    set box [$row getBBox]
    set x [$box xMin]
    foreach interval [concat [entry_taken $row] [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval start end
      if {$start > $x} {
        odb::dbBlockage_create $block $x [$box yMin] $start [$box yMax]
        incr count
      }
      set x [expr {max($x, $end)}]
    }
  }
  puts "clock entry: $count blockages over the island's free sites"
}

# Open the island to the fillers once placement is over
proc release_entry_island {} {
  set block [ord::get_db_block]
  lassign [entry_channel] x0 y0 x1 y1
  set top [entry_island_top]
  set released 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $top} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
  puts "clock entry: $released island blockages released for the fill"
}

# Check the entry buffers
# Each clock pin drives its entry buffer alone, whose input lies within reach of the pin, fixed
# where the floorplan put it. Once the tree is built, the buffer drives one buffer: the root.
proc check_clock_entry {stage tree_built} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block clock_entry]
  set faults {}
  if {$property eq "NULL"} {
    lappend faults "no entry buffers recorded"
    set record {}
  } else {
    set record [$property getValue]
  }
  foreach port $::clock_entry_ports {
    set item [lsearch -inline -index 0 $record $port]
    if {$item eq ""} {
      lappend faults "$port has no entry buffer"
      continue
    }
    lassign $item port name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus] at [$inst getLocation], not FIRM at $x $y"
    }
    if {$tree_built} {
      set pin_net [[$block findBTerm $port] getNet]
      set loads [lmap iterm [$pin_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $inst} {
        lappend faults "$port drives [llength $loads] inputs, not $name alone"
        continue
      }
    }
    lassign [entry_pin_xy $port] pin_x pin_y
    lassign [[$inst findITerm A] getAvgXY] found a_x a_y
    set distance [entry_um [expr {abs($a_x - $pin_x) + abs($a_y - $pin_y)}]]
    if {$distance > $::clock_entry_reach} {
      lappend faults [format "%s/A lies %.3f um from its pin, over %.1f um" $name $distance $::clock_entry_reach]
    }
    set note [format "%s/A %.3f um from its pin" $name $distance]
    if {$tree_built} {
      set driven [[$inst findITerm Y] getNet]
      set sinks [lmap iterm [$driven getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set root [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : "NULL"}]
      if {$root eq "NULL" || ![string match BUF* [[$root getMaster] getName]]} {
        lappend faults "$name drives [llength $sinks] inputs, not one buffer"
      } else {
        lassign [[$root findITerm A] getAvgXY] found r_x r_y
        append note [format ", drives %s at %.3f um" [$root getName] \
          [entry_um [expr {abs($r_x - $a_x) + abs($r_y - $a_y)}]]]
      }
    }
    puts "$stage: clock entry $note"
  }
  if {[llength $faults] > 0} {
    puts [join [lmap fault $faults {format "%s: clock entry: %s" $stage $fault}] \n]
    error "$stage: [llength $faults] faults at the clock entry"
  }
}

# Stage hooks
# The flow checks the macros right after placing them and before it blocks the channels, so
# the channel widens there. The island is blocked once the taps stand, the entry buffers are
# checked from then on, and the island opens for the fill after the last ECO round. The tree
# stage reads the constraints again right after the tree is built and before it repairs, so the
# entry buffers go in there.
catch {rename flow_check_macros ""}
rename check_macros flow_check_macros
proc check_macros {stage} {
  if {$stage eq "2_2_macros" && ![info exists ::clock_entry_widened]} {
    set ::clock_entry_widened 1
    widen_entry_channel
  }
  flow_check_macros $stage
}

catch {rename flow_finish_stage ""}
rename finish_stage flow_finish_stage
proc finish_stage {stage args} {
  switch -- $stage {
    2_1_floorplan - 2_3_pins {
    }
    2_2_macros {
      block_entry_channel
    }
    2_4_taps {
      insert_entry_buffers
      block_entry_island
      check_clock_entry $stage 0
    }
    2_5_pdn - 2_6_scan - 3_1_gplace - 3_2_stitch - 3_3_spares - 3_4_place {
      check_clock_entry $stage 0
    }
    5_5_eco_shift {
      check_clock_entry $stage 1
      release_entry_island
    }
    default {
      check_clock_entry $stage 1
    }
  }
  flow_finish_stage $stage {*}$args
}

catch {rename flow_read_constraints ""}
rename read_constraints flow_read_constraints
proc read_constraints {{sdc ""}} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    splice_entry_buffers
  }
  flow_read_constraints $sdc
}
