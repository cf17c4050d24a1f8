# Drain hold on the release 1.1 layout, with the fill of a walker response
# taken in the last sets of a flush dropped
#
# Each entry names a spare cell of the 1.1 layout, what it becomes in the
# patched RTL and the nets that its pins take. A pin that is not named stays
# on its cluster's tie-low net, and an output that is not named stays open.
# A rewire moves one pin of an existing cell from one net to another.
#
# The clusters lie 18 um apart. A net that leaves its cluster is driven by a
# buffer, or by an inverter over one straight step, since a spare NOR2x1 or a
# flop's QN misses the 80 ps slew limit at SS over that distance; a buffer
# drives at most two steps. Every net of 1.1 that the patch taps lies on M1
# to M5, so none of them is routed again on M6. Each new register holds its
# RTL register's value, not its complement.

layers = ["M2", "M3", "M4", "M5"]

# Command bits of the access (reg_clk)
# Two inverters on each port delay the data against the hold check of the
# held access bits at FF, where the ports' minimum input delay is 0.

[[net]]
name = "eco_hold_set_port"
does = "reg_wdata[3] after its input buffer"

[[net]]
name = "eco_hold_set_port_n"
does = "reg_wdata[3], inverted"

[[net]]
name = "eco_hold_set_delayed"
does = "reg_wdata[3] after two inverters"

[[net]]
name = "eco_hold_set_in"
does = "reg_wdata[3] at the held access bits"

[[net]]
name = "eco_hold_release_port"
does = "reg_wdata[4] after its input buffer"

[[net]]
name = "eco_hold_release_port_n"
does = "reg_wdata[4], inverted"

[[net]]
name = "eco_hold_release_delayed"
does = "reg_wdata[4] after two inverters"

[[net]]
name = "eco_hold_release_in"
does = "reg_wdata[4] at the held access bits"

[[net]]
name = "eco_hold_set_n"
does = "held hold_set command, inverted"

[[net]]
name = "eco_hold_release_n"
does = "held hold_release command, inverted"

[[spare]]
instance = "spare_0_2_buf"
becomes = "input buffer of reg_wdata[3]"
does = "buffers the port, which was unread on 1.1"
pins = { A = "reg_wdata[3]", Y = "eco_hold_set_port" }

[[spare]]
instance = "spare_0_2_inv0"
becomes = "hold delay"
does = "first inverter on reg_wdata[3]"
pins = { A = "eco_hold_set_port", Y = "eco_hold_set_port_n" }

[[spare]]
instance = "spare_0_2_inv1"
becomes = "hold delay"
does = "second inverter on reg_wdata[3]"
pins = { A = "eco_hold_set_port_n", Y = "eco_hold_set_delayed" }

[[spare]]
instance = "spare_1_2_buf"
becomes = "repeater"
does = "drives reg_wdata[3] to the held access bits"
pins = { A = "eco_hold_set_delayed", Y = "eco_hold_set_in" }

[[spare]]
instance = "spare_0_3_buf"
becomes = "input buffer of reg_wdata[4]"
does = "buffers the port, which was unread on 1.1"
pins = { A = "reg_wdata[4]", Y = "eco_hold_release_port" }

[[spare]]
instance = "spare_0_3_inv0"
becomes = "hold delay"
does = "first inverter on reg_wdata[4]"
pins = { A = "eco_hold_release_port", Y = "eco_hold_release_port_n" }

[[spare]]
instance = "spare_0_3_inv1"
becomes = "hold delay"
does = "second inverter on reg_wdata[4]"
pins = { A = "eco_hold_release_port_n", Y = "eco_hold_release_delayed" }

[[spare]]
instance = "spare_1_3_buf"
becomes = "repeater"
does = "drives reg_wdata[4] to the held access bits"
pins = { A = "eco_hold_release_delayed", Y = "eco_hold_release_in" }

[[spare]]
instance = "spare_2_2_flop0"
becomes = "u_regs.held_control[2]"
does = "holds CONTROL.hold_set of the access, loaded at launch on the gated reg_clk of the other held bits"
unscanned = "no scan chain is stitched through it in metal; its stuck-at faults and those of the logic that only it observes are left untested by scan"
pins = { CLK = "_11384_", D = "eco_hold_set_in", QN = "eco_hold_set_n" }

[[spare]]
instance = "spare_2_2_flop1"
becomes = "u_regs.held_control[3]"
does = "holds CONTROL.hold_release of the access, loaded at launch on the gated reg_clk of the other held bits"
unscanned = "no scan chain is stitched through it in metal; its stuck-at faults and those of the logic that only it observes are left untested by scan"
pins = { CLK = "_11384_", D = "eco_hold_release_in", QN = "eco_hold_release_n" }

# CONTROL write strobe (core_clk)
# _04119_ is u_regs.reading, inverted (the register's QN, beside cluster 2_3),
# and net80144 u_regs.access_write. net89917 (access word bits 13 to 4 at 0),
# net88799 (bits 1 to 0 at 01), _20121_ (bit 2) and _20105_ (bit 3) decode
# word 1 (CONTROL). The strobe is decoded again here, because the 1.1
# strobe's OR5x1 can't drive a net to a spare cluster within the slew limit.

[[net]]
name = "eco_access_write_n"
does = "u_regs.access_write, inverted"

[[net]]
name = "eco_reading_write"
does = "u_regs.reading and u_regs.access_write"

[[net]]
name = "eco_reading_write_east"
does = "eco_reading_write at the CONTROL decode"

[[net]]
name = "eco_reading_write_n"
does = "eco_reading_write, inverted"

[[net]]
name = "eco_control_low_bits"
does = "access word bits 13 to 4 at 0 and bits 1 to 0 at 01"

[[net]]
name = "eco_control_mid_bits"
does = "access word bits 3 to 2 at 00"

[[net]]
name = "eco_control_word_n"
does = "the access word is not 1 (CONTROL)"

[[net]]
name = "eco_control_word"
does = "the access word is 1 (CONTROL)"

[[net]]
name = "eco_control_word_north"
does = "eco_control_word on its way to the read mux"

[[net]]
name = "eco_control_write"
does = "a CONTROL write is carried out"

[[net]]
name = "eco_control_write_down"
does = "eco_control_write at the held command bits"

[[spare]]
instance = "spare_2_3_nand0"
becomes = "CONTROL write strobe"
does = "eco_access_write_n = not net80144, both inputs on one net"
pins = { A = "net80144", B = "net80144", Y = "eco_access_write_n" }

[[spare]]
instance = "spare_2_3_nor1"
becomes = "CONTROL write strobe"
does = "eco_reading_write = not _04119_ and not eco_access_write_n"
pins = { A = "_04119_", B = "eco_access_write_n", Y = "eco_reading_write" }

[[spare]]
instance = "spare_2_3_buf"
becomes = "repeater"
does = "drives eco_reading_write to the CONTROL decode"
pins = { A = "eco_reading_write", Y = "eco_reading_write_east" }

[[spare]]
instance = "spare_3_3_mux"
becomes = "CONTROL decode"
does = "eco_control_low_bits = net89917 and net88799; B1 and B2 stay on the tie, so the cell is a two-input AND"
pins = { A1 = "net89917", A2 = "net88799", Y = "eco_control_low_bits" }

[[spare]]
instance = "spare_3_3_nor0"
becomes = "CONTROL decode"
does = "eco_control_mid_bits = not _20121_ and not _20105_"
pins = { A = "_20121_", B = "_20105_", Y = "eco_control_mid_bits" }

[[spare]]
instance = "spare_3_3_nand0"
becomes = "CONTROL decode"
does = "eco_control_word_n = not (eco_control_low_bits and eco_control_mid_bits)"
pins = { A = "eco_control_low_bits", B = "eco_control_mid_bits", Y = "eco_control_word_n" }

[[spare]]
instance = "spare_3_3_inv0"
becomes = "CONTROL write strobe"
does = "eco_reading_write_n = not eco_reading_write_east"
pins = { A = "eco_reading_write_east", Y = "eco_reading_write_n" }

[[spare]]
instance = "spare_3_3_nor1"
becomes = "CONTROL write strobe"
does = "eco_control_write = not eco_control_word_n and not eco_reading_write_n"
pins = { A = "eco_control_word_n", B = "eco_reading_write_n", Y = "eco_control_write" }

[[spare]]
instance = "spare_3_3_buf"
becomes = "repeater"
does = "drives eco_control_write to the held command bits"
pins = { A = "eco_control_write", Y = "eco_control_write_down" }

[[spare]]
instance = "spare_3_3_inv1"
becomes = "repeater"
does = "eco_control_word = not eco_control_word_n, one step toward the read mux"
pins = { A = "eco_control_word_n", Y = "eco_control_word" }

[[spare]]
instance = "spare_3_4_buf"
becomes = "repeater"
does = "drives eco_control_word to the read mux"
pins = { A = "eco_control_word", Y = "eco_control_word_north" }

# Set and release terms, beside the held command bits
# In the shift mode the two clocks are timed as one, and the core_clk leaf of
# the hold register lies about 90 ps later than the reg_clk leaf of the held
# bits at FF. Cells wired as buffers or inverter pairs delay both commands
# against that hold check, ahead of the strobe so that the strobe's own path
# is not lengthened.

[[net]]
name = "eco_hold_set_n_1"
does = "eco_hold_set_n, delayed"

[[net]]
name = "eco_hold_set_n_2"
does = "eco_hold_set_n, delayed"

[[net]]
name = "eco_hold_release_n_1"
does = "eco_hold_release_n, delayed and inverted"

[[net]]
name = "eco_hold_release_n_2"
does = "eco_hold_release_n, delayed"

[[net]]
name = "eco_hold_release_n_3"
does = "eco_hold_release_n, delayed and inverted"

[[net]]
name = "eco_hold_release_n_4"
does = "eco_hold_release_n, delayed"

[[net]]
name = "eco_control_write_n"
does = "a CONTROL write is carried out, inverted"

[[net]]
name = "eco_hold_set_write"
does = "a CONTROL write with hold_set at 1"

[[net]]
name = "eco_hold_set_write_up"
does = "eco_hold_set_write at the hold register"

[[net]]
name = "eco_hold_release_write"
does = "a CONTROL write with hold_release at 1"

[[net]]
name = "eco_hold_release_write_n_up"
does = "not a CONTROL write with hold_release at 1, at the hold register"

[[spare]]
instance = "spare_2_2_xor"
becomes = "hold delay"
does = "eco_hold_set_n_1 = eco_hold_set_n; B stays on the tie"
pins = { A = "eco_hold_set_n", Y = "eco_hold_set_n_1" }

[[spare]]
instance = "spare_2_2_mux"
becomes = "hold delay"
does = "eco_hold_set_n_2 = eco_hold_set_n_1, both AND terms on one net"
pins = { A1 = "eco_hold_set_n_1", A2 = "eco_hold_set_n_1", Y = "eco_hold_set_n_2" }

[[spare]]
instance = "spare_2_2_nand0"
becomes = "hold delay"
does = "eco_hold_release_n_1 = not eco_hold_release_n, both inputs on one net"
pins = { A = "eco_hold_release_n", B = "eco_hold_release_n", Y = "eco_hold_release_n_1" }

[[spare]]
instance = "spare_2_2_nand1"
becomes = "hold delay"
does = "eco_hold_release_n_2 = not eco_hold_release_n_1"
pins = { A = "eco_hold_release_n_1", B = "eco_hold_release_n_1", Y = "eco_hold_release_n_2" }

[[spare]]
instance = "spare_2_2_aoi"
becomes = "hold delay"
does = "eco_hold_release_n_3 = not eco_hold_release_n_2, all inputs on one net"
pins = { A1 = "eco_hold_release_n_2", A2 = "eco_hold_release_n_2", B = "eco_hold_release_n_2", Y = "eco_hold_release_n_3" }

[[spare]]
instance = "spare_2_2_oai"
becomes = "hold delay"
does = "eco_hold_release_n_4 = not eco_hold_release_n_3, all inputs on one net"
pins = { A1 = "eco_hold_release_n_3", A2 = "eco_hold_release_n_3", B = "eco_hold_release_n_3", Y = "eco_hold_release_n_4" }

[[spare]]
instance = "spare_2_2_inv0"
becomes = "CONTROL write strobe"
does = "eco_control_write_n = not eco_control_write_down"
pins = { A = "eco_control_write_down", Y = "eco_control_write_n" }

[[spare]]
instance = "spare_2_2_nor0"
becomes = "hold set term"
does = "eco_hold_set_write = CONTROL write and hold_set"
pins = { A = "eco_control_write_n", B = "eco_hold_set_n_2", Y = "eco_hold_set_write" }

[[spare]]
instance = "spare_2_2_nor1"
becomes = "hold release term"
does = "eco_hold_release_write = CONTROL write and hold_release"
pins = { A = "eco_control_write_n", B = "eco_hold_release_n_4", Y = "eco_hold_release_write" }

[[spare]]
instance = "spare_2_2_buf"
becomes = "repeater"
does = "drives eco_hold_set_write to the hold register"
pins = { A = "eco_hold_set_write", Y = "eco_hold_set_write_up" }

[[spare]]
instance = "spare_2_2_inv1"
becomes = "repeater"
does = "drives eco_hold_release_write, inverted, to the hold register"
pins = { A = "eco_hold_release_write", Y = "eco_hold_release_write_n_up" }

# Hold register (core_clk)
# net91856 is a buffered copy of the core reset, active high.

[[net]]
name = "eco_hold_n"
does = "hold in force, inverted"

[[net]]
name = "eco_hold"
does = "hold in force"

[[net]]
name = "eco_hold_up"
does = "hold on its way to the read mux and the drain"

[[net]]
name = "eco_hold_next_n"
does = "next hold before the reset, inverted"

[[net]]
name = "eco_hold_next"
does = "next hold"

[[spare]]
instance = "spare_2_3_flop0"
becomes = "u_regs.hold"
does = "holds the drain hold, on the ungated core_clk leaf of u_regs.flush_request"
unscanned = "no scan chain is stitched through it in metal; its stuck-at faults and those of the logic that only it observes are left untested by scan"
pins = { CLK = "clknet_leaf_375_core_clk", D = "eco_hold_next", QN = "eco_hold_n" }

[[spare]]
instance = "spare_2_3_inv1"
becomes = "hold"
does = "eco_hold = not eco_hold_n"
pins = { A = "eco_hold_n", Y = "eco_hold" }

[[spare]]
instance = "spare_2_3_inv0"
becomes = "repeater"
does = "eco_hold_up = not eco_hold_n, one step toward the read mux and the drain"
pins = { A = "eco_hold_n", Y = "eco_hold_up" }

[[spare]]
instance = "spare_2_3_aoi"
becomes = "hold next state"
does = "eco_hold_next_n = not ((eco_hold and eco_hold_release_write_n_up) or eco_hold_set_write_up), so a write with both commands sets hold"
pins = { A1 = "eco_hold", A2 = "eco_hold_release_write_n_up", B = "eco_hold_set_write_up", Y = "eco_hold_next_n" }

[[spare]]
instance = "spare_2_3_nor0"
becomes = "hold reset"
does = "eco_hold_next = not eco_hold_next_n and not reset"
pins = { A = "eco_hold_next_n", B = "net91856", Y = "eco_hold_next" }

# Read-back of CONTROL.hold
# _27466_ is the inverted read value of bit 2 ahead of the write mask.

[[net]]
name = "eco_control_hold_n"
does = "not (access word 1 and hold)"

[[net]]
name = "eco_read_bit2_n"
does = "read value of bit 2 with CONTROL.hold, inverted"

[[spare]]
instance = "spare_2_4_nand0"
becomes = "read mux, bit 2"
does = "eco_control_hold_n = not (eco_control_word_north and eco_hold_north)"
pins = { A = "eco_control_word_north", B = "eco_hold_north", Y = "eco_control_hold_n" }

[[spare]]
instance = "spare_2_4_mux"
becomes = "read mux, bit 2"
does = "eco_read_bit2_n = _27466_ and eco_control_hold_n; B1 and B2 stay on the tie, so the cell is a two-input AND"
pins = { A1 = "_27466_", A2 = "eco_control_hold_n", Y = "eco_read_bit2_n" }

[[rewire]]
instance = "_65541_"
pin = "B"
from = "_27466_"
to = "eco_read_bit2_n"
does = "read_hold[2] takes CONTROL.hold on a read of CONTROL; the gate's other input still masks a write"

# Hold to the drain and the issue gate
# The drain takes hold into a register of its own, so that the issue path
# starts beside the drain. _22272_ is u_drain.picked_step and _12911_ the drain's term for no mesh credit.

[[net]]
name = "eco_hold_north"
does = "hold on its way to the drain"

[[net]]
name = "eco_hold_middle"
does = "hold on its way to the drain"

[[net]]
name = "eco_hold_drain"
does = "hold at the drain"

[[net]]
name = "eco_hold_drain_n"
does = "u_drain.hold_drain, inverted"

[[net]]
name = "eco_quiet"
does = "hold in force and no write part-sent (u_drain.quiet)"

[[net]]
name = "eco_issue_open"
does = "a credit is held and the drain is not quiet"

[[net]]
name = "eco_issue_blocked"
does = "no credit, or quiet: the drain issues nothing"

[[spare]]
instance = "spare_2_4_buf"
becomes = "repeater"
does = "drives hold toward the drain and to the read mux"
pins = { A = "eco_hold_up", Y = "eco_hold_north" }

[[spare]]
instance = "spare_4_4_buf"
becomes = "repeater"
does = "drives hold toward the drain"
pins = { A = "eco_hold_north", Y = "eco_hold_middle" }

[[spare]]
instance = "spare_6_4_buf"
becomes = "repeater"
does = "drives hold to the drain"
pins = { A = "eco_hold_middle", Y = "eco_hold_drain" }

[[spare]]
instance = "spare_7_4_flop0"
becomes = "u_drain.hold_drain"
does = "takes hold beside the drain, one cycle later, on the ungated core_clk leaf beside the cluster"
unscanned = "no scan chain is stitched through it in metal; its stuck-at faults and those of the logic that only it observes are left untested by scan"
pins = { CLK = "clknet_leaf_195_core_clk", D = "eco_hold_drain", QN = "eco_hold_drain_n" }

[[spare]]
instance = "spare_7_4_nor0"
becomes = "u_drain.quiet"
does = "eco_quiet = u_drain.hold_drain and not u_drain.picked_step"
pins = { A = "eco_hold_drain_n", B = "_22272_", Y = "eco_quiet" }

[[spare]]
instance = "spare_7_4_nor1"
becomes = "issue gate"
does = "eco_issue_open = not _12911_ and not eco_quiet"
pins = { A = "_12911_", B = "eco_quiet", Y = "eco_issue_open" }

[[spare]]
instance = "spare_7_4_inv0"
becomes = "issue gate"
does = "eco_issue_blocked = not eco_issue_open: no credit, or quiet"
pins = { A = "eco_issue_open", Y = "eco_issue_blocked" }

[[rewire]]
instance = "_43064_"
pin = "A"
from = "_12911_"
to = "eco_issue_blocked"
does = "the drain's OR of no credit and no picked line (the inverted issue) takes the gated credit term, so issue falls under hold"

# STATUS.quiet snapshot and its read-back
# _35603_ is the inverted read value of bit 3, and _35623_ is low for a read of
# word 2 (STATUS).

[[net]]
name = "eco_quiet_west"
does = "eco_quiet on its way to the STATUS snapshot"

[[net]]
name = "eco_quiet_middle"
does = "eco_quiet at the STATUS snapshot"

[[net]]
name = "eco_quiet_held_n"
does = "STATUS.quiet as taken with the other STATUS fields, inverted"

[[net]]
name = "eco_read_bit3"
does = "read value of bit 3 with STATUS.quiet"

[[net]]
name = "eco_read_bit3_n"
does = "read value of bit 3 with STATUS.quiet, inverted"

[[spare]]
instance = "spare_7_4_buf"
becomes = "repeater"
does = "drives eco_quiet toward the STATUS snapshot"
pins = { A = "eco_quiet", Y = "eco_quiet_west" }

[[spare]]
instance = "spare_5_4_buf"
becomes = "repeater"
does = "drives eco_quiet to the STATUS snapshot"
pins = { A = "eco_quiet_west", Y = "eco_quiet_middle" }

[[spare]]
instance = "spare_3_4_flop0"
becomes = "u_regs.snapshot_quiet"
does = "takes eco_quiet with the other STATUS fields, on their gated clock"
unscanned = "no scan chain is stitched through it in metal; its stuck-at faults and those of the logic that only it observes are left untested by scan"
pins = { CLK = "_12105_", D = "eco_quiet_middle", QN = "eco_quiet_held_n" }

[[spare]]
instance = "spare_3_4_oai"
becomes = "read mux, bit 3"
does = "eco_read_bit3 = not ((_35623_ or eco_quiet_held_n) and _35603_): the old bit, or STATUS.quiet on a read of STATUS"
pins = { A1 = "_35623_", A2 = "eco_quiet_held_n", B = "_35603_", Y = "eco_read_bit3" }

[[spare]]
instance = "spare_3_4_inv0"
becomes = "read mux, bit 3"
does = "eco_read_bit3_n = not eco_read_bit3"
pins = { A = "eco_read_bit3", Y = "eco_read_bit3_n" }

[[rewire]]
instance = "_65547_"
pin = "A"
from = "_35603_"
to = "eco_read_bit3_n"
does = "the inverter that drives read_hold[3] takes the new bit 3, so the net into the register keeps its wiring"

# Fill of a response taken in the last sets of a sweep (design review, X7)
# net75261 is u_tlb.sweeping, buffered beside the translation cache's write
# enables, and net88553 the fill write of 1.1 (fill_valid and not sweeping)
# at the end of its buffer chain. Its loads that make the memories' write and
# chip enables and step the victim way take the new fill write; its address
# and write data loads keep the old term, which the patched RTL names
# fill_select, because a dropped fill accesses no memory.

[[net]]
name = "eco_swept_early_n"
does = "u_tlb.swept_early, inverted"

[[net]]
name = "eco_swept_early"
does = "u_tlb.swept_early"

[[net]]
name = "eco_swept_response_n"
does = "u_tlb.swept_response, inverted"

[[net]]
name = "eco_fill_write_local"
does = "u_tlb.fill_write"

[[net]]
name = "eco_fill_write"
does = "u_tlb.fill_write at the write enables"

[[spare]]
instance = "spare_5_5_flop0"
becomes = "u_tlb.swept_early"
does = "sweeping one cycle before, on the ungated core_clk leaf beside the cluster"
unscanned = "no scan chain is stitched through it in metal; its stuck-at faults and those of the logic that only it observes are left untested by scan"
pins = { CLK = "clknet_leaf_419_core_clk", D = "net75261", QN = "eco_swept_early_n" }

[[spare]]
instance = "spare_5_5_inv0"
becomes = "u_tlb sweep delay"
does = "eco_swept_early = not eco_swept_early_n"
pins = { A = "eco_swept_early_n", Y = "eco_swept_early" }

[[spare]]
instance = "spare_5_5_flop1"
becomes = "u_tlb.swept_response"
does = "sweeping two cycles before, in the cycle of the response that fill_valid now carries"
unscanned = "no scan chain is stitched through it in metal; its stuck-at faults and those of the logic that only it observes are left untested by scan"
pins = { CLK = "clknet_leaf_419_core_clk", D = "eco_swept_early", QN = "eco_swept_response_n" }

[[spare]]
instance = "spare_5_5_mux"
becomes = "fill gate"
does = "eco_fill_write_local = net88553 and eco_swept_response_n; B1 and B2 stay on the tie, so the cell is a two-input AND"
pins = { A1 = "net88553", A2 = "eco_swept_response_n", Y = "eco_fill_write_local" }

[[spare]]
instance = "spare_5_5_buf"
becomes = "repeater"
does = "drives the fill write to the write enables and the victim way"
pins = { A = "eco_fill_write_local", Y = "eco_fill_write" }

[[rewire]]
instance = "_50216_"
pin = "C"
from = "net88553"
to = "eco_fill_write"
does = "the write and chip enables of way 0 take the new fill write"

[[rewire]]
instance = "_50312_"
pin = "C"
from = "net88553"
to = "eco_fill_write"
does = "the write and chip enables of way 2 take the new fill write"

[[rewire]]
instance = "_59698_"
pin = "A2"
from = "net88553"
to = "eco_fill_write"
does = "the victim way's step take the new fill write"

[[rewire]]
instance = "rebuffer94790"
pin = "A"
from = "net88553"
to = "eco_fill_write"
does = "the write and chip enables of ways 1 and 3 and the victim way's step take the new fill write"
