layers = ["M2", "M3", "M4", "M5"]

[[net]]
name = "eco_hold_set_n"
does = "Held flag that nothing reads"

[[spare]]
instance = "spare_8_2_flop0"
becomes = "u_buffer.waiting_held[119]"
does = "Drives a net without a load"
pins = { CLK = "_12345_", D = "_03495_", QN = "eco_hold_set_n" }
