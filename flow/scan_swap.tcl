# Scan flip-flop swap of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_5_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Map each plain flop to its scan twin in every Vt
set swap_map [dict create]
foreach {plain scan} $scan_swap_pairs {
  foreach vt {R L SL} {
    if {[$db findMaster $plain$vt] ne "NULL"} {
      dict set swap_map $plain$vt [$db findMaster $scan$vt]
    }
  }
}

# Replace each flop in place, keeping its name and nets
# A flop with Q gets a scan flop with QN and an inverter, because every ASAP7 scan flop has QN only.
# Each scan input loops back to its own flop's output until the chains are stitched after placement,
# so that no scan input is left floating and untimed in between.
set swapped 0
set inverted 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $swap_map $master_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $swap_map $master_name] $name]
  foreach pin {D CLK QN VDD VSS} {
    if {[dict exists $nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {[dict exists $nets Q]} {
    set inverted_net [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_inst findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_scan_inverter]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $inverted of them with an inverter on Q"
dict for {master count} $kept {
  puts "scan_swap: $count $master left as they are"
}

# Check that every clock gate's test enable is on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan_swap: clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
  }
}
puts "scan_swap: $gates clock gates on scan_en"

finish_stage 2_6_scan -macros
