# Global placement of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_6_scan

# Pad the read muxes of the buffer macros
# Each mux gathers one bit from all four channels of the buffer row. Packed along the row's top
# edge, their wires overflowed the horizontal tracks there.
set block [ord::get_db_block]
set read_muxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend read_muxes [[$load getInst] getName]
      }
    }
  }
}
set read_muxes [lsort -unique $read_muxes]
set_placement_padding -instances [get_cells $read_muxes] -left $read_mux_padding -right $read_mux_padding
puts "place: [llength $read_muxes] read muxes padded by $read_mux_padding sites a side"

# Place without buffering
# The placer's own repair would keep its buffers, so limits and timing are repaired once the chains are in.
set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

finish_stage 3_1_gplace -macros
