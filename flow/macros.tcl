# Macro placement of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place one macro by its lower left corner and keep it there
# The placer snaps the pins onto tracks, which can move a macro by a pitch, so edge rows keep 0.1 um in hand.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Lay out a row of mirrored pairs from west to east
# Each pair is placed pins to pins: the west macro is mirrored so that its pins face east.
# A row on the north edge is also flipped upside down, which brings the clock and address
# pins, at the top of each macro, to the channel mouth next to the logic.
proc place_pair_row {pairs x y channel from_top} {
  foreach pair $pairs {
    lassign $pair west east
    lassign [macro_size $west] west_width height
    lassign [macro_size $east] east_width
    set row_y [expr {$from_top ? $y - $height - 0.1 : $y + 0.1}]
    put_macro $west $x $row_y [expr {$from_top ? "R180" : "MY"}]
    put_macro $east [expr {$x + $west_width + $channel}] $row_y [expr {$from_top ? "MX" : "R0"}]
    set x [expr {$x + $west_width + $channel + $east_width}]
  }
}

# Find the macros
set tlb_pairs {}
foreach way {0 1 2 3} {
  lappend tlb_pairs [list [find_macro fakeram_256x64 "(^|\[./\])u_tag${way}(\[./\]|$)"] \
                          [find_macro fakeram_256x64 "(^|\[./\])u_xlat${way}(\[./\]|$)"]]
}
set data {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend data [find_macro fakeregfile_128x64 "(^|\[./\])u_data${index}(\[./\]|$)"]
}
set head0 [find_macro fakeregfile_128x64 {(^|[./])u_head0([./]|$)}]
set head1 [find_macro fakeregfile_128x64 {(^|[./])u_head1([./]|$)}]
set ctx_macro [find_macro fakeram7_64x28 {(^|[./])u_ctx([./]|$)}]
set domain_macro [find_macro fakeram7_64x21 {(^|[./])u_domain([./]|$)}]

# Place the north row, tag and translation of each way side by side, centred on the edge
set tlb_width [expr {4 * (2 * [lindex [macro_size [lindex $tlb_pairs 0 0]] 0] + $north_channel_width)}]
set north_start [expr {$core_left + ($core_right - $core_left - $tlb_width) / 2}]
place_pair_row $tlb_pairs $north_start $core_top $north_channel_width 1

# Place the south row from H1 at the west end, where beats come in, to H0 at the east end by the drain
# The data macros of the two beats meet in the middle pair.
set south_order [concat [list $head1] $data [list $head0]]
set south_pairs {}
foreach {west east} $south_order {
  lappend south_pairs [list $west $east]
}
set pair_width [expr {2 * [lindex [macro_size $head0] 0] + $south_channel_width}]
set south_start [expr {$core_left + ($core_right - $core_left - 5 * $pair_width) / 2}]
place_pair_row $south_pairs $south_start $core_bottom $south_channel_width 0

# Place the context and domain macros in the west band under the north row, pins facing east
set north_bottom [expr {double([[[lindex $tlb_pairs 0 0] getBBox] yMin]) / $dbu}]
lassign [macro_size $ctx_macro] ctx_width ctx_height
lassign [macro_size $domain_macro] domain_width domain_height
set ctx_y [expr {$north_bottom - 2 * $macro_halo - $ctx_height}]
put_macro $ctx_macro [expr {$core_left + $west_band_offset}] $ctx_y MY
put_macro $domain_macro [expr {$core_left + $west_band_offset}] [expr {$ctx_y - 2 * $macro_halo - $domain_height}] MY

# Report the macro places
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-24s %-20s %4s  %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
check_macros 2_2_macros

# Block every channel narrower than a tapped row with its halos
# A gap is measured from each macro to the nearest macro or core edge that faces it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set limit [expr {round($channel_min_width * $dbu)}]
set blockages 0
set blocked [dict create]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set east [$core xMax]
  set west [$core xMin]
  set north [$core yMax]
  set south [$core yMin]
  set east_span [list $y0 $y1]
  set west_span [list $y0 $y1]
  set north_span [list $x0 $x1]
  set south_span [list $x0 $x1]
  foreach other $macro_boxes {
    if {$other eq $box} continue
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $y0 < $oy1} {
      set span [list [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]]
      if {$ox0 >= $x1 && $ox0 < $east} { set east $ox0; set east_span $span }
      if {$ox1 <= $x0 && $ox1 > $west} { set west $ox1; set west_span $span }
    }
    if {$ox0 < $x1 && $x0 < $ox1} {
      set span [list [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]]
      if {$oy0 >= $y1 && $oy0 < $north} { set north $oy0; set north_span $span }
      if {$oy1 <= $y0 && $oy1 > $south} { set south $oy1; set south_span $span }
    }
  }
  set gaps [list \
    [list $x1 [lindex $east_span 0] $east [lindex $east_span 1] [expr {$east - $x1}]] \
    [list $west [lindex $west_span 0] $x0 [lindex $west_span 1] [expr {$x0 - $west}]] \
    [list [lindex $north_span 0] $y1 [lindex $north_span 1] $north [expr {$north - $y1}]] \
    [list [lindex $south_span 0] $south [lindex $south_span 1] $y0 [expr {$y0 - $south}]]]
  foreach gap $gaps {
    lassign $gap gx0 gy0 gx1 gy1 width
    if {$width > 0 && $width < $limit && ![dict exists $blocked "$gx0 $gy0 $gx1 $gy1"]} {
      dict set blocked "$gx0 $gy0 $gx1 $gy1" 1
      odb::dbBlockage_create $block $gx0 $gy0 $gx1 $gy1
      incr blockages
    }
  }
}
puts "macros: $blockages channel blockages"

# Keep cells out of the south row's level at both ends
# Over the macros M6 is the only free horizontal layer. With these corners open, the ingress and
# the drain moved in beside the row, and their nets to the macro channels overflowed M6.
set south_west [[[lindex $south_pairs 0 0] getBBox] xMin]
set south_east [[[lindex $south_pairs 4 1] getBBox] xMax]
set south_top [expr {[[[lindex $south_pairs 0 0] getBBox] yMax] + round($macro_halo * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] $south_west $south_top
odb::dbBlockage_create $block $south_east [$core yMin] [$core xMax] $south_top

# Keep cells out of the north row's level at both ends too
# Cells there served the ways at each end, and nets between the two ends then ran 170 um over
# the row on M6, where no repair buffer can stand, and broke the slew limit after routing.
set north_left [[[lindex $tlb_pairs 0 0] getBBox] xMin]
set north_right [[[lindex $tlb_pairs 3 1] getBBox] xMax]
set north_level_bottom [expr {[[[lindex $tlb_pairs 0 0] getBBox] yMin] - round($macro_halo * $dbu)}]
odb::dbBlockage_create $block [$core xMin] $north_level_bottom $north_left [$core yMax]
odb::dbBlockage_create $block $north_right $north_level_bottom [$core xMax] [$core yMax]

finish_stage 2_2_macros -macros
