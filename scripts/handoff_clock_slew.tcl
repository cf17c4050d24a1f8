# Clock-pin slew limit of wou at one corner
source [file join [file dirname [info script]] handoff_views.tcl]
set side $::env(HANDOFF_SIDE)
set clock_dir $handoff_dir/reports/clock
set pin_file $clock_dir/pin_slew_$corner.csv
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
puts "handoff_clock_slew: corner $corner, $side side"

# Drives of the clock ports, from the stand-in's to weaker ones
# The timer leaves a load on an input port out of its driving cell's delay,
# so slower edges come from weaker buffers than the stand-in's and from
# slower edges into them. The first is the stand-in's. The two weakest
# inverters reach past the limit at FF, where a pin that loads one entry
# buffer reads at most 33 ps behind HB1xp67.
set drives {}
foreach cell {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
              INVxp67_ASAP7_75t_R INVxp33_ASAP7_75t_R} {
  foreach edge {0 50 100 150 200 300} {
    lappend drives [list $cell $edge]
  }
}
proc drive_clock_ports {command drive} {
  lassign $drive cell edge
  $command -lib_cell $cell -pin Y -input_transition_rise $edge -input_transition_fall $edge [get_ports {core_clk reg_clk}]
}

# Read on the model how each drive gives the slew at each clock pin
# The chip's timer reads the model's clock pin as one lumped capacitance.
# A frozen release's views read their own finished model, which differs from
# the writer's only in its periods.
if {$side eq "chip"} {
  set model [expr {[info exists ::env(HANDOFF_CHIP_MODEL)] ? $::env(HANDOFF_CHIP_MODEL) : "models/wou_${corner}_written.lib"}]
  read_model_in_chip $corner $handoff_dir/$model $clock_dir/chip_$corner.v
  take_chip_constraints $handoff_dir/sdc/standin/wou_func_$corner.sdc
  set handle [open $pin_file w]
  puts $handle "cell,edge_ps,clock,slew_ps"
  foreach drive $drives {
    drive_clock_ports set_driving_cell $drive
    foreach clock {core_clk reg_clk} {
      puts $handle [format "%s,%s,%s,%.3f" {*}$drive $clock [get_property [get_pins u_wou/$clock] slew_max]]
    }
  }
  close $handle
  puts "handoff_clock_slew: wrote $pin_file"
  exit
}

# Read the block with its parasitics, and its constraints with ramps on the clock ports
read_handoff_libraries $corner
read_verilog $handoff_dir/wou.v
link_design wou
read_handoff_parasitics $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc_with_clock_ramps $::env(HANDOFF_SDC) {core_clk 0 reg_clk 0}
read_handoff_parasitics $::env(HANDOFF_SPEF)

# Take the grade's clock slew limit from the constraints as read
write_sdc -digits 4 $clock_dir/limits_$corner.sdc
set handle [open $clock_dir/limits_$corner.sdc]
set text [read $handle]
close $handle
file delete $clock_dir/limits_$corner.sdc
set limit {}
foreach clock {core_clk reg_clk} {
  if {![regexp "set_max_transition -clock_path (\[\\d.\]+) \\\[get_clocks \\{$clock\\}\\\]" $text -> value]} {
    error "handoff_clock_slew: no clock slew limit of $clock in the constraints"
  }
  dict set limit $clock $value
}

# Group the clock tree pins by clock
source [file join [file dirname [info script]] clock_tree.tcl]
lassign [clock_tree_pins] tree_pins sink_pins
set pins_of {}
foreach item $tree_pins {
  dict lappend pins_of [lindex $item 1] [lindex $item 0]
}
puts "handoff_clock_slew: [llength $tree_pins] clock tree pins"

# Find the slowest pin of one clock's tree
proc worst_pin {clock} {
  set worst 0.0
  set where ""
  foreach pin [dict get $::pins_of $clock] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Slew of every pin of one clock's tree
proc tree_slews {clock} {
  set slews {}
  foreach pin [dict get $::pins_of $clock] {
    dict set slews [get_full_name $pin] [get_property $pin slew_max]
  }
  return $slews
}

# Find the largest ramp at each clock port that keeps its tree within the limit
# A ramp of a given slew at the port is what the chip's timer reads at the
# model's pin when it drives the pin by that ramp.
set ramp_limit {}
foreach clock {core_clk reg_clk} {
  set bound [dict get $limit $clock]
  set low 0.0
  set high 80.0
  set_input_transition $low [get_ports $clock]
  lassign [worst_pin $clock] slew pin
  if {$slew > $bound} {
    error "handoff_clock_slew: $clock tree reaches $slew ps at $pin with a sharp edge at the port"
  }
  while {$high - $low > 0.005} {
    set middle [expr {($low + $high) / 2.0}]
    set_input_transition $middle [get_ports $clock]
    if {[lindex [worst_pin $clock] 0] <= $bound} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set_input_transition $low [get_ports $clock]
  lassign [worst_pin $clock] slew pin
  dict set ramp_limit $clock [list $low $slew $pin]
  puts [format "handoff_clock_slew: %s ramp of %.3f ps keeps the tree at %.3f ps (%s)" $clock $low $slew $pin]
}

# Drive the clock ports by each drive, as the chip's session did
# The block's timer reads the port's wire inside the block, the chip's timer
# the lumped pin, which reads lower. Taken in the order of the chip's reading,
# the drives give the block's slowest tree pin against what the chip reads,
# and the second bound lies where that first passes the limit.
if {[lindex [lindex $drives 0] 0] ne [lindex $clock_drive [expr {[lsearch $clock_drive -lib_cell] + 1}]]} {
  error "handoff_clock_slew: the constraints' driving cell is not [lindex [lindex $drives 0] 0]"
}
set handle [open $pin_file]
gets $handle
set chip_slew {}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] cell edge clock slew
  dict set chip_slew $clock [list $cell $edge] $slew
}
close $handle
set driven {}
set drive_slews {}
foreach drive $drives {
  drive_clock_ports set_driving_cell $drive
  foreach clock {core_clk reg_clk} {
    if {![dict exists $chip_slew $clock $drive]} {
      error "handoff_clock_slew: no chip slew of $clock with $drive in $pin_file"
    }
    lassign [worst_pin $clock] slew pin
    set port_slew [get_property [get_ports $clock] slew_max]
    lappend driven [list $clock [dict get $chip_slew $clock $drive] $slew $pin $port_slew $drive]
    dict set drive_slews $clock $drive [tree_slews $clock]
  }
}

# Find each clock's driven limit between the drives around the crossing
# The pin that passes the limit is taken at both drives: a slower pin that the
# drive does not reach, behind the entry buffer, would else stand in for it at
# the sharper drive and move the crossing.
set clock_limit {}
set lines {}
set notes {}
foreach clock {core_clk reg_clk} {
  set bound [dict get $limit $clock]
  set points [lsort -real -index 1 [lsearch -all -inline -index 0 $driven $clock]]
  set previous ""
  set driven_limit ""
  foreach point $points {
    lassign $point - chip slew pin
    if {$slew > $bound} {
      if {$previous eq ""} {
        error "handoff_clock_slew: the sharpest drive takes the $clock tree to $slew ps at $pin"
      }
      lassign $previous last_chip last_slew last_drive
      set last_slew [dict get $drive_slews $clock $last_drive $pin]
      set share [expr {($bound - $last_slew) / ($slew - $last_slew)}]
      set driven_limit [expr {$last_chip + $share * ($chip - $last_chip)}]
      break
    }
    set previous [list $chip $slew [lindex $point 5]]
  }
  lassign [dict get $ramp_limit $clock] ramp ramp_slew ramp_pin
  if {$driven_limit eq ""} {
    if {[lindex $previous 0] < $ramp} {
      error "handoff_clock_slew: no drive takes the $clock tree past the limit, and none reads [format %.3f $ramp] ps at the pin"
    }
    set driven_limit [lindex $previous 0]
    set reached "not passed up to"
  } else {
    set reached "passed at"
  }
  set chosen [expr {floor(100.0 * min($ramp, $driven_limit)) / 100.0}]
  dict set clock_limit $clock $chosen
  set standin [lsearch -inline -index 5 [lsearch -all -inline -index 0 $driven $clock] [lindex $drives 0]]
  lassign $standin - standin_chip standin_slew standin_pin standin_port
  lappend lines [format "%-9s %6.2f %9.3f %9.3f %9.2f %9.3f %9.3f %9.3f  %s" $clock $bound $ramp $driven_limit $chosen \
    $standin_chip $standin_port $standin_slew $standin_pin]
  lappend notes [format "%s: the driven tree is %s %.3f ps at the pin" $clock $reached $driven_limit]
  puts [format "handoff_clock_slew: %s limit %.2f ps (ramp %.3f, driven %.3f)" $clock $chosen $ramp $driven_limit]
}

# Write the limits and how they were found
set handle [open $handoff_dir/reports/clock_slew_$corner.txt w]
dict for {clock slew} $clock_limit {
  puts $handle "$clock $slew"
}
close $handle
set handle [open $handoff_dir/reports/clock_slew_$corner.rpt w]
puts $handle "Clock-pin slew limit at $corner, written by scripts/handoff_clock_slew.tcl"
puts $handle ""
puts $handle "Layout      $::env(HANDOFF_LAYOUT)"
puts $handle "Constraints $::env(HANDOFF_SDC)"
puts $handle ""
puts $handle "The limit is the largest slew at the clock pin, as the chip's timer reads it on the model, that keeps"
puts $handle "every pin of the block's clock tree, root buffer inputs included, within the grade's clock slew limit."
puts $handle "ramp: a ramp at the port, which the chip reads as it is. driven: drives of the stand-in's family,"
puts $handle "read on the model where the block's tree first passes the limit. The stand-in columns give the chip's"
puts $handle "reading on the model, the port's slew in the block and the block's slowest tree pin with the stand-in."
puts $handle ""
puts $handle [format "%-9s %6s %9s %9s %9s %9s %9s %9s  %s" clock grade ramp driven limit "stand-in" port tree \
  "slowest pin with the stand-in"]
puts $handle [join $lines \n]
puts $handle [join $notes \n]
puts $handle ""
puts $handle "Drives (ps): clock, cell, edge into it, chip's reading at the pin, block's port, slowest tree pin"
foreach point [lsort -index 0 $driven] {
  lassign $point clock chip slew pin port_slew drive
  puts $handle [format "%-9s %-18s %5s %9.3f %9.3f %9.3f  %s" $clock {*}$drive $chip $port_slew $slew $pin]
}
close $handle
puts "handoff_clock_slew: wrote $handoff_dir/reports/clock_slew_$corner.rpt"
