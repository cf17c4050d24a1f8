# Pin placement of wou
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]

proc macro_x {pattern master side} {
  set box [[find_macro $master $pattern] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($side eq "west" ? [$box xMin] : [$box xMax]) / $dbu}]
}

proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $args"
  }
  return $names
}

# Find the south row's west end and its middle pair
set south_west [macro_x {(^|[./])u_head1([./]|$)} fakeregfile_128x64 west]
set middle_west [macro_x {(^|[./])u_data3([./]|$)} fakeregfile_128x64 west]
set middle_east [macro_x {(^|[./])u_data4([./]|$)} fakeregfile_128x64 east]
set middle [expr {($middle_west + $middle_east) / 2}]

# Put the clocks on M7 in the middle of the south edge
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list [expr {$middle - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name reg_clk -layer $clock_pin_layer -location [list [expr {$middle + 1.0}] 0] -force_to_die_boundary

# Give each interface its edge
# The macros obstruct M1 to M4 only, so north and south pins reach their logic over the macro rows.
set_io_pin_constraint -pin_names [ports_like tl_*] -region left:*
set_io_pin_constraint -pin_names [ports_like mesh_*] -region right:*
# Keep the north ports over the north row, away from the free corners beside it
# Ports placed at both ends of the top edge drew their logic into those corners, and nets
# between the two corners then ran 170 um over the row, where no repair buffer can stand.
set north_west [macro_x {(^|[./])u_tag0([./]|$)} fakeram_256x64 west]
set north_east [macro_x {(^|[./])u_xlat3([./]|$)} fakeram_256x64 east]
set_io_pin_constraint -pin_names [ports_like wlk_* inv_*] -region top:[format %.3f-%.3f $north_west $north_east]
set_io_pin_constraint -pin_names [ports_like reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*] \
  -region bottom:[format %.3f-%.3f $die_left [expr {$south_west - 1.0}]]
set_io_pin_constraint -pin_names [ports_like scan_* core_rst_n reg_rst_n] \
  -region bottom:[format %.3f-%.3f $middle_west $middle_east]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2.0

finish_stage 2_3_pins -macros
