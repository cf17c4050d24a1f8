# Metal-only ECO of wou
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set view_corners {slow fast}

set step $::env(ECO_STEP)
set start_dir $::env(ECO_START_DIR)
set work_dir $::env(ECO_WORK_DIR)
set report_dir $layout_dir/reports

# Read a file of words, one step a line
proc read_steps {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

switch $step {
  spares {
    # Write the start's spare record and its DEF as this router reads it
    load_views
    read_db $start_dir/final.odb
    set property [odb::dbStringProperty_find [ord::get_db_block] spare_cells]
    if {$property eq "NULL"} {
      error "eco: the start has no spare record"
    }
    set handle [open $work_dir/spares.txt w]
    foreach item [$property getValue] {
      puts $handle [join $item " "]
    }
    close $handle
    write_def $work_dir/start_readback.def
    puts "eco: [llength [$property getValue]] spare cells in the start's record"
  }

  route {
    # Route the changed nets among the others, which the scratch DEF holds as special wiring
    # Wire type FIXED and dont_touch do not keep the router off routed nets, and it moves them
    # to make way. It leaves special wiring alone, so that is how the other nets stand here.
    load_views
    read_def $work_dir/scratch.def
    set layers [lrange [lsearch -inline [read_steps $work_dir/edits.txt] {layers *}] 1 end]
    set bottom_layer [lindex $layers 0]
    set top_layer [lindex $layers end]
    set_routing_layers -signal $bottom_layer-$top_layer
    global_route -allow_congestion -verbose
    detailed_route -output_drc $report_dir/eco_scratch_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

    # Count the router's own markers of this route
    # A whole-layout check here would count every held wire above the top layer as a short with
    # the blockages that close those layers in the scratch DEF. The finish step checks the whole
    # layout without them.
    if {![file exists $report_dir/eco_scratch_drc.rpt]} {
      error "eco: the router wrote no marker report for the changed nets"
    }
    set changed [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
    set handle [open $report_dir/eco_scratch_drc.rpt]
    set text [read $handle]
    close $handle
    set markers 0
    set others 0
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      set on_changed 0
      foreach {- name} [regexp -all -inline {net:(\S+)} $entry] {
        if {[dict exists $changed $name]} {
          set on_changed 1
        }
      }
      if {$on_changed} {
        incr markers
      } else {
        incr others
      }
    }
    puts "eco: $markers router markers on the changed nets, $others between held wires and the blockages"
    if {$markers > 0} {
      error "eco: the changed nets did not route clean"
    }
    write_def $work_dir/routed.def
  }

  finish {
    load_views
    read_db $start_dir/final.odb
    read_constraints
    set_dont_use $dont_use_cells
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Apply the connections
    # The spares and their ties are held against edits, so each is freed for its own edit and
    # held again after it.
    set used {}
    foreach line [read_steps $work_dir/edits.txt] {
      set words [split $line " "]
      switch [lindex $words 0] {
        net {
          odb::dbNet_create $block [lindex $words 1]
        }
        move {
          lassign [lrange $words 1 end] name pin from to
          set inst [$block findInst $name]
          set held [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          set iterm [$inst findITerm $pin]
          if {$from ne "-"} {
            set net [$block findNet $from]
            set net_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $net_held
          }
          $iterm connect [$block findNet $to]
          $inst setDoNotTouch $held
        }
        route {
          set wire [[$block findNet [lindex $words 1]] getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
        used {
          lappend used [lindex $words 1]
          puts "eco: [lindex $words 1] stands for [join [lrange $words 2 end] " "]"
        }
      }
    }

    # Lay the routed wiring of the changed nets
    set encoder [odb::dbWireEncoder]
    set net NULL
    foreach line [read_steps $work_dir/wires.txt] {
      set words [split $line " "]
      switch [lindex $words 0] {
        net {
          if {$net ne "NULL"} {
            $encoder end
          }
          set net [$block findNet [lindex $words 1]]
          $encoder begin [odb::dbWire_create $net]
        }
        path {
          set layer [$tech findLayer [lindex $words 1]]
          if {[lindex $words 2] eq "rule"} {
            $encoder newPath $layer ROUTED [[$net getNonDefaultRule] getLayerRule $layer]
          } else {
            $encoder newPath $layer ROUTED
          }
        }
        point {
          $encoder addPoint [lindex $words 1] [lindex $words 2]
        }
        via {
          $encoder addTechVia [$tech findVia [lindex $words 1]]
        }
        rect {
          $encoder addRect {*}[lrange $words 1 4]
        }
      }
    }
    if {$net ne "NULL"} {
      $encoder end
    }

    # Take the used spares off the record
    set property [odb::dbStringProperty_find $block spare_cells]
    set record {}
    foreach item [$property getValue] {
      if {[lindex $item 0] ni $used} {
        lappend record $item
      }
    }
    $property setValue $record
    puts "eco: [llength $used] spares used, [llength $record] left in the record"

    # Keep the fill
    # No cell moves in a metal-only change, so the fillers of the start stay where they are.
    set fillers 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $filler_masters} {
        incr fillers
      }
    }
    puts "eco: fill kept, $fillers fillers of the start stay, no cell moved"

    # Check the routes of the whole design
    if {[check_routes final $report_dir/final_drc.rpt] > 0} {
      error "eco: routing faults after the change"
    }

    # Write the stage before extraction, which drops the router's patches
    estimate_parasitics -placement
    finish_stage final -macros -placement

    # Report timing on extracted parasitics at both corners
    extract_for_timing $platform_dir/rcx_patterns.rules
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/final_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/final_hold.rpt
    report_check_types -max_slew -max_capacitance -violators > $report_dir/final_limits.rpt
    write_stage_metrics final
  }

  default {
    error "eco: unknown step $step"
  }
}
