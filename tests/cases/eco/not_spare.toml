layers = ["M2", "M3", "M4", "M5"]

[[spare]]
instance = "_52188_"
becomes = "u_buffer.issue_gate"
does = "Names a placed logic cell as if it were a spare"
pins = { D = "_22197_" }
