layers = ["M2", "M3", "M4", "M5"]

[[spare]]
instance = "spare_8_2_inv0"
becomes = "u_buffer.issue_inverted"
does = "Drives a net that is neither declared nor in the start"
pins = { A = "_22196_", Y = "eco_undeclared" }
