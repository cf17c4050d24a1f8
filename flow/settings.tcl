# Layout settings for wou

# Inputs from make
set design_name wou
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)

# Slow and fast corner libraries
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21}
proc corner_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $::lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The macros have one typical view, taken at every corner
  foreach master $::macro_masters {
    lappend libs $::lib_dir/$master.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
# Take the register file from its run-time copy
# Its M4 supply stripes reach within 0.024 um of the signal pins at the same height, closer
# than M4's 0.072 um spacing to wide metal, so no wire or via could land on those pins. make
# writes the copy with the stripes pulled back (scripts/pull_back_supply.py).
set pulled_back_masters {fakeregfile_128x64}
foreach master $macro_masters {
  if {$master in $pulled_back_masters} {
    lappend cell_lefs $layout_dir/lef/$master.lef
  } else {
    lappend cell_lefs $platform_dir/lef/$master.lef
  }
}

# Floorplan
# The core is sized from the routed cell area at this RTL (cells, taps and repair buffers
# without fill, run pdn_more_stacks), because repair adds a third to the synthesized cells.
set site_name asap7sc7p5t
set target_utilization 0.52
set routed_cell_area 9504.4
set aspect_ratio 1.4
set core_margin 1.08
set macro_halo 2.0
set channel_min_width 18.0
set north_channel_width 8.0
set south_channel_width 10.0
set west_band_offset 20.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Bumps lie on a 25 um lattice, each rail on every other point, so each rail's bumps are 50 um apart.
set bump_lattice 25.0
set bump_size 16.0
set m5_pitch 5.4
set m5_south_pitch 1.8
# M8 and M9 take straps up to 2 um wide, and those over 1 um need 1 um of spacing.
set mesh_width 2.0
set mesh_pitch 6.0

# IR estimate at the typical corner
set typical_supply 0.7
set ir_activity 0.2
set macro_power_mw {fakeram_256x64 1.5 fakeregfile_128x64 1.2 fakeram7_64x28 0.3 fakeram7_64x21 0.3}
set ir_mesh_cases {rules 8.4e-3 8.9e-3 signoff 0.01 0.01}

# Cells that no step may add
# Clock gates stay free, so that a gate can be sized up for the clock slew limit.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DLL* DHL*}

# Routing layers
set signal_layers M2-M7
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set clock_pin_layer M7

# Scan
set scan_chain_count 16
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_swap_pairs {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
  DFFHQx4_ASAP7_75t_ SDFHx4_ASAP7_75t_
}
set sync_first_stage_pattern {*sync*stage1*}

# Spare cells
# Clusters for metal-only ECOs on a grid over the cell area, in RVT like the bulk of the
# design, and fixed. Each cluster is kind, cell and count. The library has no MUX2, so AO22
# stands in for it with a spare inverter on the select.
set spare_pitch {18.0 18.0}
set spare_flavour R
set spare_cluster {
  flop SDFHx1 2
  nand NAND2x1 2
  nor NOR2x1 2
  inv INVx1 2
  buf BUFx2 1
  aoi AOI21x1 1
  oai OAI21x1 1
  mux AO22x1 1
  xor XOR2x1 1
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}

# Placement
# At 0.62 the placer packed the middle band and left the west and east bands half empty.
set place_density 0.55
# Sites kept free on each side of a read mux of the buffer macros
set read_mux_padding 2
set repair_design_args {}

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_slew 25
set clock_max_skew 25
set cts_args {}
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set sram_branch_buffer BUFx12_ASAP7_75t_SL
set sram_clock_levels 2
set hold_margin 5

# Global route
# M6 and M7 carry no power straps, so they keep more of their tracks than the lower layers.
set route_adjustments {M2 0.5 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1}

proc adjust_route_capacity {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Detailed route and repair on extracted wires
set route_setup_margin 5
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Router options, kept with the router's other files
# The hooks also define extract_for_timing, repair_on_routes and check_routes, which the routed
# stages call, and the options of the routed ECO's repairs.
set eco_setup_args {}
set eco_hold_args {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Load libraries and views
# Stages before the clock tree time the slow corner alone. The tree and the later stages
# also load the fast corner for hold.
set view_corners {slow}
proc load_views {} {
  if {[llength $::view_corners] > 1} {
    define_corners {*}$::view_corners
    foreach corner $::view_corners {
      foreach lib [set ::${corner}_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
  }
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# Read the constraints and fail on any query that matches nothing
# The functional constraints are read unless another file is given.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_saved_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::strict_saved_QUERY {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint query QUERY $args matches nothing"
      }
      return $result
    }]
  }
  set failed [catch {
    read_sdc $sdc
    source $::env(GRADE_FILE)
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_saved_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
  source $::platform_dir/setRC.tcl
}

# Repair slew and capacitance with scan_en free to switch
# The functional constraints hold scan_en at 0, which hides the slew of its net from the
# repair, while sign-off holds that net to the slew limit in every mode. The repair therefore
# runs with the case analysis lifted, and the constraints are read again after it.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$::repair_design_args
  read_constraints
}

# Find the clock trunk nets
# A trunk net drives buffers and inverters alone, so it reaches no register, gate or macro clock
# pin. The walk goes on below the clock gates, whose own trees have trunks too.
proc clock_trunk_nets {} {
  set queue {}
  foreach port {core_clk reg_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set trunks {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        incr sinks
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
        }
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
    if {$sinks == 0} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Hold the clock trunks to their layers for the router
proc hold_clock_trunks {} {
  set trunks [clock_trunk_nets]
  keep_net_layers $trunks [join $::grade_clock_layers -]
  puts "clock trunks: [llength $trunks] nets held to [join $::grade_clock_layers { and }]"
}

# Open the previous stage
proc open_stage {name {sdc ""}} {
  load_views
  read_db $::layout_dir/$name.odb
  read_constraints $sdc
  set_dont_use $::dont_use_cells
}

# Find macros by master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master matching $pattern: found [llength $found]"
  }
  return [lindex $found 0]
}

# Collect the ports and pins that the constraints' setup exceptions name (false paths and delay bounds)
proc exception_objects {} {
  set file [file join $::layout_dir reports constraints_in_force.sdc]
  write_sdc $file
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set objects [dict create from {} to {}]
  foreach line [split $text \n] {
    if {!([string match set_false_path* $line] || [string match set_max_delay* $line]) || [regexp -- {-hold} $line]} continue
    set from_part ""
    set to_part ""
    regexp -- {-from (.*?)(-through|-to|$)} $line -> from_part
    regexp -- {-to (.*)$} $line -> to_part
    foreach side {from to} part [list $from_part $to_part] {
      foreach name [regexp -all -inline {\{[^{}]*\}} $part] {
        dict lappend objects $side [string trim $name "{}"]
      }
    }
  }
  return $objects
}

# Tell whether a pin belongs to a spare cell and sits on its cluster's tie
proc is_spare_tie_pin {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst eq "NULL" || ![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} {
    return 0
  }
  set iterm [$inst findITerm [file tail $name]]
  return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]}]
}

# Check constraints for unconstrained endpoints, clocks and loops
# An endpoint that an exception of the constraints names (a false path or a delay bound to it,
# or from every one of its startpoints) is counted as excepted, because the checker lists paths
# from unclocked ports under such a bound too. So is an input port that drives nothing, which the
# checker lists once the clocks are propagated. A spare flop's clock pin on its tie-low net is
# counted apart. Every other one fails the stage.
proc check_constraints {stage} {
  set report $::layout_dir/reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set lines {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $handle
  set faults {}
  set excepted 0
  set unused 0
  set spare_clocks 0
  set cut {}
  set section ""
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      set section $line
      if {![regexp {unconstrained endpoints|unclocked register/latch pins} $line]} {
        lappend faults $line
      }
      continue
    }
    if {[regexp {unclocked register/latch pins} $section]} {
      if {[is_spare_tie_pin $endpoint]} {
        incr spare_clocks
      } else {
        lappend faults "unclocked register pin $endpoint"
      }
      continue
    }
    if {$cut eq ""} {
      set cut [exception_objects]
    }
    if {$endpoint in [dict get $cut to]} {
      incr excepted
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $endpoint]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      incr unused
      continue
    }
    set starts [lmap pin [get_fanin -to $endpoint -startpoints_only -flat] {get_full_name $pin}]
    set open [lmap start $starts {expr {$start in [dict get $cut from] ? [continue] : $start}}]
    if {[llength $starts] > 0 && [llength $open] == 0} {
      incr excepted
      continue
    }
    lappend faults "unconstrained endpoint $endpoint"
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 20] \n]
    error "$stage: check_setup found [llength $faults] faults, see $report"
  }
  set notes {}
  if {$excepted} {
    lappend notes "$excepted endpoints under exceptions of the constraints"
  }
  if {$unused} {
    lappend notes "$unused inputs that drive nothing"
  }
  if {$spare_clocks} {
    lappend notes "$spare_clocks spare flop clock pins on their ties"
  }
  puts "$stage: check_setup clean[expr {[llength $notes] ? ", [join $notes {, }]" : ""}]"
}

# Check macros for legality
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "$stage: macro [$inst getName] is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "$stage: macro [$inst getName] leaves the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "$stage: macro [$inst getName] is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {[string compare [$other getName] [$inst getName]] <= 0} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "$stage: macros [$inst getName] and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$stage: $faults macro faults"
  }
  puts "$stage: [llength $macros] macros legal"
}

# Check that every supply pin is on a net, and the grid once it exists
# Cells reach the rails only once they are legal, so earlier stages check the grid alone.
proc check_supplies {stage legal} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$stage: $open supply pins unconnected"
  }
  set grid_built 0
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net ne "NULL" && [llength [$db_net getSWires]] > 0} {
      set grid_built 1
      set options [expr {$legal ? {} : {-floorplanning}}]
      check_power_grid -net $net {*}$options -error_file $::layout_dir/reports/${stage}_$net.grid.rpt
    }
  }
  puts "$stage: supplies connected[expr {$grid_built ? ", grid checked" : ""}]"
}

# Write the timing and size figures of a stage
proc write_stage_metrics {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set file $::layout_dir/reports/${stage}_metrics.txt
  set handle [open $file w]
  puts $handle [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $handle [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  foreach corner [expr {[llength $::view_corners] > 1 ? $::view_corners : {}}] {
    foreach {delay name} {max setup min hold} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        get_property $path slack
      }]
      set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts $handle "${name}_wns_${corner}_ps $slack"
    }
  }
  puts $handle [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
  puts $handle [format "cells %d" $cells]
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
  set handle [open $file]
  puts "$stage: [string map {\n {, }} [string trim [read $handle]]]"
  close $handle
}

# Check that every spare cell stands where the spare stage put it
# The stage records its cells in the database, and every later stage must keep each one at its
# place and master, fixed, held against repair and with its inputs on its cluster's tie.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block spare_cells]
  if {$property eq "NULL"} return
  set record [$property getValue]
  set faults {}
  foreach item $record {
    lassign $item name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus] at [$inst getLocation], not FIRM (fixed) at $x $y"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not held against repair"
    }
    set tie [regsub {_[a-z]+[0-9]*$} $name {}]_low
    foreach iterm [$inst getITerms] {
      if {!([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK")} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $tie} {
        lappend faults "$name/[[$iterm getMTerm] getName] is off $tie"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lmap fault [lrange $faults 0 20] {format "%s: spare %s" $stage $fault}] \n]
    error "$stage: [llength $faults] faults on the spare cells"
  }
  puts "$stage: [llength $record] spare cells in place"
}

# Write the stage's database and DEF after its checks
proc finish_stage {stage args} {
  global_connect
  check_spares $stage
  check_constraints $stage
  if {[lsearch $args -macros] >= 0} {
    check_macros $stage
  }
  set legal [expr {[lsearch $args -placement] >= 0}]
  if {$legal} {
    check_placement -verbose -report_file_name $::layout_dir/reports/${stage}_placement.rpt
  }
  check_supplies $stage $legal
  write_verilog $::layout_dir/$stage.v
  write_def $::layout_dir/$stage.def
  write_db $::layout_dir/$stage.odb
  puts "$stage: written"
}

# A derivative's own settings replace the ones above; release 1.1 names none
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
