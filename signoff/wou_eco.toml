# Release 1.2: the drain hold, made in metal on the routed release 1.1 layout
include = "signoff/wou.limits.toml"
design = "build/eco/design.json"

# The patched RTL's synthesis, and the ECO stage's layout and netlist
[files]
synth = "build/eco/synth/wou_synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The layout reads a copy of the kit's abstract whose M4 supply stripes stop
# short of the signal pins; scripts/pull_back_supply.py writes it.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/layout/lef/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

# Views that the chip reads, written by make eco-handoff and copied into
# handoff/ by make eco-handoff-views; make signoff writes them again before
# the sign-off.
[[rebuilt]]
committed = "handoff/wou.lef"
built = "build/eco/handoff/wou.lef"

[[rebuilt]]
committed = "handoff/wou_*.lib"
built = "build/eco/handoff/lib/wou_*.lib"

[[rebuilt]]
committed = "handoff/wou_*.sdc"
built = "build/eco/handoff/sdc/wou_*.sdc"

# Metal only: the start is the routed 1.1 database that make rebuilds, and
# the ECO stage holds its final DEF to the digest of the release 1.1 record.
# M1 is held by the ECO stage's own comparison and by the GDS XOR of the mask
# change list, not here: this check counts the M1 enclosure of each new V1
# via, which lies on a cell's M1 pin, as a change of M1.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_2_2_flop0", "spare_2_2_flop1", "spare_2_3_flop0", "spare_3_4_flop0", "spare_5_5_flop0", "spare_5_5_flop1", "spare_7_4_flop0"]
reason = "spare flops of the 1.1 layout that the patch clocks: two from the gated reg_clk leaf of the held access bits, four from ungated core_clk leaves and one from the gated clock of the STATUS snapshot; no tree cell is added, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/wou_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wou_shift.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from reg_clk registers to core_clk registers"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-aligned, and CONTROL is the only writable register and uses bits 4, 3, 1 and 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, the chains and their lockup latch are put in by the layout flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["shift"]
reason = "the same asynchronous reset in the shift mode, held high while the chains shift and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes = ["shift"]
reason = "the same asynchronous reset in the shift mode, held high while the chains shift and released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_word", "u_regs.held_control", "spare_2_2_flop0", "spare_2_2_flop1"]
reason = "held stable in reg_clk while the request is up, and taken in core_clk only after the synchronized request is seen; spare_2_2_flop0 and spare_2_2_flop1 are held_control[2] and [3] of the patched RTL"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "held stable in core_clk while the acknowledge is up, and taken in reg_clk only after the synchronized acknowledge is seen"

# Static IR: fed at the M9 strap segments under each 16 um bump pad, VDD and VSS
# pads each on a 50 um pitch; the power grid stage writes this list
# (reports/2_5_pdn_sources.toml) for the die that it builds.
[power]
mode = "func"
sources.VDD = [["M9", 17.080, 11.420], ["M9", 17.080, 17.420], ["M9", 17.080, 23.420], ["M9", 11.080, 11.420], ["M9", 11.080, 17.420], ["M9", 11.080, 23.420], ["M9", 5.080, 11.420], ["M9", 5.080, 17.420], ["M9", 5.080, 23.420], ["M9", 17.080, 61.420], ["M9", 17.080, 67.420], ["M9", 17.080, 73.420], ["M9", 11.080, 61.420], ["M9", 11.080, 67.420], ["M9", 11.080, 73.420], ["M9", 5.080, 61.420], ["M9", 5.080, 67.420], ["M9", 5.080, 73.420], ["M9", 17.080, 111.420], ["M9", 17.080, 117.420], ["M9", 17.080, 123.420], ["M9", 11.080, 111.420], ["M9", 11.080, 117.420], ["M9", 11.080, 123.420], ["M9", 5.080, 111.420], ["M9", 5.080, 117.420], ["M9", 5.080, 123.420], ["M9", 65.080, 11.420], ["M9", 65.080, 17.420], ["M9", 65.080, 23.420], ["M9", 59.080, 11.420], ["M9", 59.080, 17.420], ["M9", 59.080, 23.420], ["M9", 65.080, 61.420], ["M9", 65.080, 67.420], ["M9", 65.080, 73.420], ["M9", 59.080, 61.420], ["M9", 59.080, 67.420], ["M9", 59.080, 73.420], ["M9", 65.080, 111.420], ["M9", 65.080, 117.420], ["M9", 65.080, 123.420], ["M9", 59.080, 111.420], ["M9", 59.080, 117.420], ["M9", 59.080, 123.420], ["M9", 119.080, 11.420], ["M9", 119.080, 17.420], ["M9", 119.080, 23.420], ["M9", 113.080, 11.420], ["M9", 113.080, 17.420], ["M9", 113.080, 23.420], ["M9", 107.080, 11.420], ["M9", 107.080, 17.420], ["M9", 107.080, 23.420], ["M9", 119.080, 61.420], ["M9", 119.080, 67.420], ["M9", 119.080, 73.420], ["M9", 113.080, 61.420], ["M9", 113.080, 67.420], ["M9", 113.080, 73.420], ["M9", 107.080, 61.420], ["M9", 107.080, 67.420], ["M9", 107.080, 73.420], ["M9", 119.080, 111.420], ["M9", 119.080, 117.420], ["M9", 119.080, 123.420], ["M9", 113.080, 111.420], ["M9", 113.080, 117.420], ["M9", 113.080, 123.420], ["M9", 107.080, 111.420], ["M9", 107.080, 117.420], ["M9", 107.080, 123.420], ["M9", 167.080, 11.420], ["M9", 167.080, 17.420], ["M9", 167.080, 23.420], ["M9", 161.080, 11.420], ["M9", 161.080, 17.420], ["M9", 161.080, 23.420], ["M9", 155.080, 11.420], ["M9", 155.080, 17.420], ["M9", 155.080, 23.420], ["M9", 167.080, 61.420], ["M9", 167.080, 67.420], ["M9", 167.080, 73.420], ["M9", 161.080, 61.420], ["M9", 161.080, 67.420], ["M9", 161.080, 73.420], ["M9", 155.080, 61.420], ["M9", 155.080, 67.420], ["M9", 155.080, 73.420], ["M9", 167.080, 111.420], ["M9", 167.080, 117.420], ["M9", 167.080, 123.420], ["M9", 161.080, 111.420], ["M9", 161.080, 117.420], ["M9", 161.080, 123.420], ["M9", 155.080, 111.420], ["M9", 155.080, 117.420], ["M9", 155.080, 123.420], ["M9", 215.080, 11.420], ["M9", 215.080, 17.420], ["M9", 215.080, 23.420], ["M9", 209.080, 11.420], ["M9", 209.080, 17.420], ["M9", 209.080, 23.420], ["M9", 215.080, 61.420], ["M9", 215.080, 67.420], ["M9", 215.080, 73.420], ["M9", 209.080, 61.420], ["M9", 209.080, 67.420], ["M9", 209.080, 73.420], ["M9", 215.080, 111.420], ["M9", 215.080, 117.420], ["M9", 215.080, 123.420], ["M9", 209.080, 111.420], ["M9", 209.080, 117.420], ["M9", 209.080, 123.420]]
sources.VSS = [["M9", 44.080, 36.420], ["M9", 44.080, 42.420], ["M9", 44.080, 48.420], ["M9", 38.080, 36.420], ["M9", 38.080, 42.420], ["M9", 38.080, 48.420], ["M9", 32.080, 36.420], ["M9", 32.080, 42.420], ["M9", 32.080, 48.420], ["M9", 44.080, 86.420], ["M9", 44.080, 92.420], ["M9", 44.080, 98.420], ["M9", 38.080, 86.420], ["M9", 38.080, 92.420], ["M9", 38.080, 98.420], ["M9", 32.080, 86.420], ["M9", 32.080, 92.420], ["M9", 32.080, 98.420], ["M9", 44.080, 136.420], ["M9", 44.080, 142.420], ["M9", 44.080, 148.420], ["M9", 38.080, 136.420], ["M9", 38.080, 142.420], ["M9", 38.080, 148.420], ["M9", 32.080, 136.420], ["M9", 32.080, 142.420], ["M9", 32.080, 148.420], ["M9", 92.080, 36.420], ["M9", 92.080, 42.420], ["M9", 92.080, 48.420], ["M9", 86.080, 36.420], ["M9", 86.080, 42.420], ["M9", 86.080, 48.420], ["M9", 80.080, 36.420], ["M9", 80.080, 42.420], ["M9", 80.080, 48.420], ["M9", 92.080, 86.420], ["M9", 92.080, 92.420], ["M9", 92.080, 98.420], ["M9", 86.080, 86.420], ["M9", 86.080, 92.420], ["M9", 86.080, 98.420], ["M9", 80.080, 86.420], ["M9", 80.080, 92.420], ["M9", 80.080, 98.420], ["M9", 92.080, 136.420], ["M9", 92.080, 142.420], ["M9", 92.080, 148.420], ["M9", 86.080, 136.420], ["M9", 86.080, 142.420], ["M9", 86.080, 148.420], ["M9", 80.080, 136.420], ["M9", 80.080, 142.420], ["M9", 80.080, 148.420], ["M9", 140.080, 36.420], ["M9", 140.080, 42.420], ["M9", 140.080, 48.420], ["M9", 134.080, 36.420], ["M9", 134.080, 42.420], ["M9", 134.080, 48.420], ["M9", 140.080, 86.420], ["M9", 140.080, 92.420], ["M9", 140.080, 98.420], ["M9", 134.080, 86.420], ["M9", 134.080, 92.420], ["M9", 134.080, 98.420], ["M9", 140.080, 136.420], ["M9", 140.080, 142.420], ["M9", 140.080, 148.420], ["M9", 134.080, 136.420], ["M9", 134.080, 142.420], ["M9", 134.080, 148.420], ["M9", 194.080, 36.420], ["M9", 194.080, 42.420], ["M9", 194.080, 48.420], ["M9", 188.080, 36.420], ["M9", 188.080, 42.420], ["M9", 188.080, 48.420], ["M9", 182.080, 36.420], ["M9", 182.080, 42.420], ["M9", 182.080, 48.420], ["M9", 194.080, 86.420], ["M9", 194.080, 92.420], ["M9", 194.080, 98.420], ["M9", 188.080, 86.420], ["M9", 188.080, 92.420], ["M9", 188.080, 98.420], ["M9", 182.080, 86.420], ["M9", 182.080, 92.420], ["M9", 182.080, 98.420], ["M9", 194.080, 136.420], ["M9", 194.080, 142.420], ["M9", 194.080, 148.420], ["M9", 188.080, 136.420], ["M9", 188.080, 142.420], ["M9", 188.080, 148.420], ["M9", 182.080, 136.420], ["M9", 182.080, 142.420], ["M9", 182.080, 148.420]]
