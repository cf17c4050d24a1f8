layers = ["M2", "M3", "M4", "M5"]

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
does = "Moves the load"

[[rewire]]
instance = "_52188_"
pin = "D"
from = "_22196_"
to = "_22197_"
does = "Moves the same pin again"
