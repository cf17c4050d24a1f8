layers = ["M2", "M3", "M4", "M5"]

[[net]]
name = "eco_hold_set"
does = "Held flag"

[[spare]]
instance = "spare_8_2_flop0"
becomes = "u_buffer.waiting_held[119]"
does = "Names Q, which SDFHx1 does not have"
pins = { CLK = "_12345_", D = "_03495_", Q = "eco_hold_set" }

[[spare]]
instance = "spare_8_2_inv0"
becomes = "u_buffer.held_inverted"
does = "Loads the held flag"
pins = { A = "eco_hold_set" }
