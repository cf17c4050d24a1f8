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
source [file join [file dirname [info script]] clock_entry.tcl]
