# Router options for the layout stages

# Buffer the scan enable too
# The functional constraints hold scan_en by case analysis, and the router's limit repair
# would then leave all its loads on one net.
set repair_design_args {-case_ports}

# Aim the clock tree under the limits
# The router builds to the clock slew limit of the constraints unless told otherwise, and
# global routes took clock gate pins 4 ps past 45 ps at an aim of 38; skew is bounded so that
# the tree does not spend it on timing.
set cts_args [list -max_slew $clock_max_slew -max_sink_slew $clock_max_slew -max_skew $clock_max_skew]
