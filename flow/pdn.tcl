# Power grid of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_4_taps

set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid of rails, M5 straps and the M8 and M9 mesh
# M6 and M7 carry only the stacked vias from M5 to M8, because the data bus and the clock trunks need them.
# Eight rows of cuts in each stack from M5 to M8 give an M6 pad 600 nm tall, under the 640 nm that
# M6 allows. The stack then also has as many V7 cuts as V6 cuts, so that M7 encloses every V7 cut.
set stack_rows 8
# Draw M8 straps half as wide at half the pitch of M9, so that each M5 strap meets twice as many
# and gets twice the stacks. Straps under 1 um need only 0.5 um of spacing.
set m8_width 0.98
set m8_pitch 3.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Add denser M5 straps over the south row and the west band's small macros
# Only one M5 strap of each rail crosses a 5.5 um wide fakeram7, so all of its current took the
# few stacks on that strap, and its pin had the worst drop of the die. It gets the south row's pitch.
proc macro_patterns {masters} {
  set patterns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend patterns "^[string map {. \\. [ \\[ ] \\]} [$inst getName]]\$"
    }
  }
  return $patterns
}
foreach {grid masters} {south_row fakeregfile_128x64 west_band {fakeram7_64x28 fakeram7_64x21}} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [macro_patterns $masters] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_south_pitch -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
}

# Join the other macros' M4 pins to the core straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $layout_dir/reports/2_5_pdn_failed_vias.rpt

# List the feed points under the bump pads
# Pads sit on a lattice centred on the die, VDD on even and VSS on odd points in both
# directions. Each M9 strap of the pad's net under a pad is fed at three points along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(($die_width - $bump_size) / $bump_lattice)}]
set rows [expr {int(($die_height - $bump_size) / $bump_lattice)}]
set x0 [expr {($die_width - $columns * $bump_lattice) / 2}]
set y0 [expr {($die_height - $rows * $bump_lattice) / 2}]
set half [expr {$bump_size / 2}]
set toml [open $layout_dir/reports/2_5_pdn_sources.toml w]
puts $toml "# Feed points on the M9 straps under each 16 um bump pad (layer, x, y in um)"
foreach net {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  set points {}
  set pads {}
  for {set column $parity} {$column <= $columns} {incr column 2} {
    for {set row $parity} {$row <= $rows} {incr row 2} {
      set x [expr {$x0 + $column * $bump_lattice}]
      set y [expr {$y0 + $row * $bump_lattice}]
      lappend pads [format "%.3f, %.3f, %.1f" $x $y $bump_size]
      foreach strap $straps {
        lassign $strap sx sy0 sy1
        if {abs($sx - $x) > $half - 0.8} continue
        foreach dy [list [expr {-$half + 2}] 0 [expr {$half - 2}]] {
          if {$y + $dy > $sy0 && $y + $dy < $sy1} {
            lappend points [format {["M9", %.3f, %.3f]} $sx [expr {$y + $dy}]]
          }
        }
      }
    }
  }
  puts $toml "sources.$net = \[[join $points {, }]\]"
  set handle [open $layout_dir/reports/2_5_pdn_pads_$net.csv w]
  puts $handle [join $pads \n]
  close $handle
  puts "pdn: $net has [llength $pads] pads and [llength $points] feed points"
  if {[llength $points] == 0} {
    error "pdn: no M9 strap of $net lies under its pads"
  }
}
close $toml

finish_stage 2_5_pdn -macros
