# Asynchronous resets

set reset_ports [get_ports {core_rst_n reg_rst_n}]

# The resets are asserted asynchronously and released through a synchronizer
# in each domain, so their only timing is a 1 ns bound to the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# No clock edge is fixed to an asynchronous assertion, so hold has no edge to check.
set_false_path -hold -from $reset_ports
