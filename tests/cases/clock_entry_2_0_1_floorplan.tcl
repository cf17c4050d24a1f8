# Test of the tree stage's clock entry check on release 2.0.1's floorplan
# The derivative's settings, with the middle south channel left at release 2.0.1's width of
# 10 um, so that its macros stay where release 2.0.1 put them. With no island, each entry buffer
# takes the free place nearest its pin in the rows up to 3 um above the channel's mouth. The entry
# checks before the tree are left out, so that the tree stage's check is the one that judges.
source wou64/settings.tcl
set clock_entry_channel_width 10.0

proc entry_island_rows {} {
  lassign [entry_channel] x0 y0 x1 y1
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMin] < $y1 + [entry_dbu 3.0] && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend rows $row
    }
  }
  return $rows
}

catch {rename entry_check_all ""}
rename check_clock_entry entry_check_all
proc check_clock_entry {stage tree_built} {
  if {$tree_built} {
    entry_check_all $stage $tree_built
  } else {
    puts "$stage: clock entry check left out by the test"
  }
}
