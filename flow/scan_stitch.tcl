# Scan chain stitching of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 3_1_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through gates, buffers and inverters to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq "NULL"} {
      return none
    }
    set iterm $next
  }
  return none
}

# Collect the scan flops with their clock roots and places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq "none"} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $root $x $y]
}
set flop_count [llength $flops]
set roots [lsort -unique [lmap flop $flops {lindex $flop 1}]]
puts "scan_stitch: $flop_count scan flops on clocks $roots"

# Order each clock's flops along a serpentine of vertical columns, west to east
# Columns keep each hop inside the logic or a channel: the macro rows run east to west,
# so a hop along a row of flops would cross them, where no repair buffer can stand.
# Clocks follow each other by the mean x of their flops, so the register port's flops
# in the south-west corner lead, and the first column starts at its south end.
set core [$block getCoreArea]
set column_count 32
set column_width [expr {double([$core dx]) / $column_count}]
proc serpentine {flops core column_width column_count} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst root x y
    set column [expr {min($column_count - 1, int(($x - [$core xMin]) / $column_width))}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set domains {}
foreach root $roots {
  set members [lsearch -all -inline -index 1 $flops $root]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / double([llength $members])}]
  lappend domains [list $root $mean_x $members]
}
set order {}
set domain_sizes {}
foreach domain [lsort -real -index 1 $domains] {
  lassign $domain root mean_x members
  lappend domain_sizes "$root [llength $members]"
  set order [concat $order [serpentine $members $core $column_width $column_count]]
}
puts "scan_stitch: flops by clock in chain order: [join $domain_sizes {, }]"

# Cut the order into chains of equal length
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# Keep each chain from ending on a synchronizer's first stage
set chains [lmap chain $chains {
  set length [llength $chain]
  for {set index [expr {$length - 1}]} {$index > 0} {incr index -1} {
    if {![string match $sync_first_stage_pattern [[lindex $chain $index 0] getName]]} break
  }
  if {$index != $length - 1} {
    set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] [list [lindex $chain $index]]]
  }
  set chain
}]

# Find or make the net on a flop's scan output
proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Free a scan output port from the constant that synthesis tied to it
proc free_output {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used || [string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

# Stitch the chains, with a lockup latch where a chain changes clock
set lockup_master [$db findMaster $scan_lockup_master]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0
set lengths {}
set handle [open $layout_dir/reports/3_2_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set source [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous_root ""
  set previous_inst ""
  set position 0
  foreach flop $members {
    lassign $flop inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set source [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $source
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $handle "chain $chain lockup [$latch getName] after [$previous_inst getName] ($previous_root to $root)"
      incr lockups
    }
    [$inst findITerm SI] connect $source
    puts $handle "chain $chain $position [$inst getName] $root"
    set source [output_net $inst]
    set previous_root $root
    set previous_inst $inst
    incr position
  }
  set port_net [free_output [$block findBTerm scan_out\[$chain\]]]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  lassign [$previous_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $members]
}
close $handle

# Report the chain lengths
set mean [expr {double($flop_count) / $scan_chain_count}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan_stitch: %d chains, lengths %d to %d, mean %.1f, longest %.1f%% above the mean, %d lockup latches" \
  $scan_chain_count [tcl::mathfunc::min {*}$lengths] $longest $mean [expr {100.0 * ($longest / $mean - 1)}] $lockups]
if {$longest > 1.1 * $mean} {
  error "scan_stitch: longest chain exceeds the mean by more than 10%"
}

# Read the constraints again, since their scan port exceptions apply only to stitched chains
read_constraints

finish_stage 3_2_stitch -macros
