layers = ["M2", "M3", "M5"]

[[net]]
name = "eco_issue_n"
does = "Issue term through a spare inverter"

[[spare]]
instance = "spare_8_2_inv0"
becomes = "u_buffer.issue_inverted"
does = "Inverts the issue term"
pins = { A = "_22196_", Y = "eco_issue_n" }

[[rewire]]
instance = "_52188_"
pin = "D"
from = "_22196_"
to = "eco_issue_n"
does = "Layers with a gap at M4"
