# Layout settings of the 64-slot derivative
# flow/settings.tcl sources this file last, so each setting here replaces the one
# of release 1.1 and every other setting stays as released.

# Floorplan
# The core is sized from the routed cell area, as for release 1.1 (cells, taps and
# repair buffers without fill). The plan's estimate at 64 slots gave a layout whose
# routed cells fill 52.2% of the core; sizing from its own routed area instead
# routed to 51.5% with less setup slack, so the estimate stands.
set routed_cell_area 10700.0

# Clock entry at the pins
set clock_entry_ports {core_clk reg_clk}
set clock_entry_master BUFx16f_ASAP7_75t_SL
# Middle south channel, between u_data3 and u_data4, wide enough for a tapped row after its
# halos: the tapper's minimum row width of 14.0 um plus two sites, and 2 um halos each side
set clock_entry_channel_width 18.5
# Rows of the island, counted from the core's south edge
set clock_entry_rows 4
# Longest wire from a clock pin to its entry buffer's input, as a Manhattan distance
set clock_entry_reach 5.0
source [file join [file dirname [info script]] clock_entry.tcl]

# Clock tree aim
# The router's estimates leave out the vias, which the sign-off's parasitics hold. With the
# flow's aim of 25 ps, the first layout with the clock entry read up to 50.6 ps at SS on the
# sign-off's parasitics, on a gated net of twelve leaf buffers held to M6 and M7, where each
# pin takes a stack of five or six vias. An aim of 20 ps kept every tree pin within 38.6 ps;
# 16 ps built 6,700 buffers and read 52 ps at a level 3 buffer. The router's options take the
# aim when its hooks are read, so they are read again.
set clock_max_slew 20
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Setup margin of the repair after routing
# At the flow's 5 ps the repair left the tree of 20 ps at +15.0 ps on the router's timing, on
# the drain's 64-bit ordering chain with its capture clock 47 ps early; at 40 ps it repaired
# to +43.5 ps.
set route_setup_margin 40
