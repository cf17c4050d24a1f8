# Floorplan of wou
source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
load_views
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints
set_dont_use $dont_use_cells

# Supply rules
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Measure the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_growth 0.0
set swap_map [dict create]
foreach {plain scan} $scan_swap_pairs {
  foreach vt {R L SL} {
    dict set swap_map $plain$vt $scan$vt
  }
}
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $swap_map [$master getName]]} {
    set scan_master [$db findMaster [dict get $swap_map [$master getName]]]
    set flop_growth [expr {$flop_growth + (double([$scan_master getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Size the core for the target utilization of the routed design
set planned_cell_area [expr {max($routed_cell_area, $cell_area + $flop_growth)}]
set needed [expr {($planned_cell_area + $macro_area) / $target_utilization}]
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
# The die outline carries the aspect ratio, and the core keeps an equal margin inside it.
set core_height [expr {round(sqrt($needed / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round((($core_height + 2 * $core_margin) * $aspect_ratio - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, routed cells %.1f um2, macros %.1f um2" \
  $cell_area $flop_growth $routed_cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($planned_cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Record the sizing for the floorplan check
file mkdir $layout_dir/reports
set handle [open $layout_dir/reports/floorplan_area.txt w]
puts $handle [format "cell_area_um2 %.3f" $cell_area]
puts $handle [format "scan_growth_um2 %.3f" $flop_growth]
puts $handle [format "planned_cell_area_um2 %.3f" $planned_cell_area]
puts $handle [format "macro_area_um2 %.3f" $macro_area]
puts $handle [format "core_width_um %.3f" $core_width]
puts $handle [format "core_height_um %.3f" $core_height]
close $handle

finish_stage 2_1_floorplan
