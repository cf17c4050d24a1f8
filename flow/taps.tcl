# Tap cells of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_3_pins

# Cut the rows under placement blockages, so that no tap or endcap lands inside one
set block [ord::get_db_block]
set cut 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin]} continue
    if {[$box xMin] >= [$area xMax] || [$box xMax] <= [$area xMin]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set pieces {}
    if {[$area xMin] > [$box xMin]} {
      lappend pieces [list [$box xMin] [expr {([$area xMin] - [$box xMin]) / $site_width}]]
    }
    if {[$area xMax] < [$box xMax]} {
      set start [expr {[$box xMin] + (([$area xMax] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      lappend pieces [list $start [expr {([$box xMax] - $start) / $site_width}]]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x count
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$index $site $x $y $orient HORIZONTAL $count $site_width
      }
      incr index
    }
    incr cut
  }
}
puts "taps: $cut row pieces cut at placement blockages"

# Cut rows at the halos and drop pieces too narrow to hold a tap
# A piece under 14 um beside a macro would get no tap, so it loses its rows instead.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

finish_stage 2_4_taps -macros
