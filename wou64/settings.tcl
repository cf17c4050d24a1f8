# Layout settings of the 64-slot derivative
# flow/settings.tcl sources this file last, so each setting here replaces the one
# of release 1.1 and every other setting stays as released.

# Floorplan
# The core is sized from the routed cell area, as for release 1.1 (cells, taps and
# repair buffers without fill), here that of the first routed layout at 64 slots.
set routed_cell_area 10849.9
