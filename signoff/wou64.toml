# Release 2.0: the 64-slot derivative, on its own outline
include = "signoff/wou64.limits.toml"
design = "$work/design.json"

# The derivative's build folder and layout; a trial elsewhere sets -D work=FOLDER or -D layout=FOLDER
[vars]
work = "build/wou64"
layout = "build/wou64/layout"

# The derivative's synthesis and layout
[files]
synth = "build/wou64/synth/wou_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The layout reads a copy of the kit's abstract whose M4 supply stripes stop
# short of the signal pins; scripts/pull_back_supply.py writes it.
[[macro]]
name = "fakeregfile_128x64"
lef = "$layout/lef/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

# Views of the derivative that the chip reads, written by make wou64-handoff
# and copied into handoff/wou64/ by make wou64-handoff-views
[[rebuilt]]
committed = "handoff/wou64/wou.lef"
built = "build/wou64/handoff/wou.lef"

[[rebuilt]]
committed = "handoff/wou64/wou_*.lib"
built = "build/wou64/handoff/lib/wou_*.lib"

[[rebuilt]]
committed = "handoff/wou64/wou_*.sdc"
built = "build/wou64/handoff/sdc/wou_*.sdc"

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
from = ["u_regs.held_write", "u_regs.held_word", "u_regs.held_control"]
reason = "held stable in reg_clk while the request is up, and taken in core_clk only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "held stable in core_clk while the acknowledge is up, and taken in reg_clk only after the synchronized acknowledge is seen"

# Static IR: fed at the M9 strap segments under each 16 um bump pad, VDD and VSS
# pads each on a 50 um pitch; the power grid stage writes this list
# (reports/2_5_pdn_sources.toml) for the derivative's die.
[power]
mode = "func"
sources.VDD = [["M9", 17.080, 13.985], ["M9", 17.080, 19.985], ["M9", 17.080, 25.985], ["M9", 11.080, 13.985], ["M9", 11.080, 19.985], ["M9", 11.080, 25.985], ["M9", 17.080, 63.985], ["M9", 17.080, 69.985], ["M9", 17.080, 75.985], ["M9", 11.080, 63.985], ["M9", 11.080, 69.985], ["M9", 11.080, 75.985], ["M9", 17.080, 113.985], ["M9", 17.080, 119.985], ["M9", 17.080, 125.985], ["M9", 11.080, 113.985], ["M9", 11.080, 119.985], ["M9", 11.080, 125.985], ["M9", 71.080, 13.985], ["M9", 71.080, 19.985], ["M9", 71.080, 25.985], ["M9", 65.080, 13.985], ["M9", 65.080, 19.985], ["M9", 65.080, 25.985], ["M9", 59.080, 13.985], ["M9", 59.080, 19.985], ["M9", 59.080, 25.985], ["M9", 71.080, 63.985], ["M9", 71.080, 69.985], ["M9", 71.080, 75.985], ["M9", 65.080, 63.985], ["M9", 65.080, 69.985], ["M9", 65.080, 75.985], ["M9", 59.080, 63.985], ["M9", 59.080, 69.985], ["M9", 59.080, 75.985], ["M9", 71.080, 113.985], ["M9", 71.080, 119.985], ["M9", 71.080, 125.985], ["M9", 65.080, 113.985], ["M9", 65.080, 119.985], ["M9", 65.080, 125.985], ["M9", 59.080, 113.985], ["M9", 59.080, 119.985], ["M9", 59.080, 125.985], ["M9", 119.080, 13.985], ["M9", 119.080, 19.985], ["M9", 119.080, 25.985], ["M9", 113.080, 13.985], ["M9", 113.080, 19.985], ["M9", 113.080, 25.985], ["M9", 119.080, 63.985], ["M9", 119.080, 69.985], ["M9", 119.080, 75.985], ["M9", 113.080, 63.985], ["M9", 113.080, 69.985], ["M9", 113.080, 75.985], ["M9", 119.080, 113.985], ["M9", 119.080, 119.985], ["M9", 119.080, 125.985], ["M9", 113.080, 113.985], ["M9", 113.080, 119.985], ["M9", 113.080, 125.985], ["M9", 167.080, 13.985], ["M9", 167.080, 19.985], ["M9", 167.080, 25.985], ["M9", 161.080, 13.985], ["M9", 161.080, 19.985], ["M9", 161.080, 25.985], ["M9", 167.080, 63.985], ["M9", 167.080, 69.985], ["M9", 167.080, 75.985], ["M9", 161.080, 63.985], ["M9", 161.080, 69.985], ["M9", 161.080, 75.985], ["M9", 167.080, 113.985], ["M9", 167.080, 119.985], ["M9", 167.080, 125.985], ["M9", 161.080, 113.985], ["M9", 161.080, 119.985], ["M9", 161.080, 125.985], ["M9", 221.080, 13.985], ["M9", 221.080, 19.985], ["M9", 221.080, 25.985], ["M9", 215.080, 13.985], ["M9", 215.080, 19.985], ["M9", 215.080, 25.985], ["M9", 209.080, 13.985], ["M9", 209.080, 19.985], ["M9", 209.080, 25.985], ["M9", 221.080, 63.985], ["M9", 221.080, 69.985], ["M9", 221.080, 75.985], ["M9", 215.080, 63.985], ["M9", 215.080, 69.985], ["M9", 215.080, 75.985], ["M9", 209.080, 63.985], ["M9", 209.080, 69.985], ["M9", 209.080, 75.985], ["M9", 221.080, 113.985], ["M9", 221.080, 119.985], ["M9", 221.080, 125.985], ["M9", 215.080, 113.985], ["M9", 215.080, 119.985], ["M9", 215.080, 125.985], ["M9", 209.080, 113.985], ["M9", 209.080, 119.985], ["M9", 209.080, 125.985]]
sources.VSS = [["M9", 44.080, 38.985], ["M9", 44.080, 44.985], ["M9", 44.080, 50.985], ["M9", 38.080, 38.985], ["M9", 38.080, 44.985], ["M9", 38.080, 50.985], ["M9", 44.080, 88.985], ["M9", 44.080, 94.985], ["M9", 44.080, 100.985], ["M9", 38.080, 88.985], ["M9", 38.080, 94.985], ["M9", 38.080, 100.985], ["M9", 44.080, 138.985], ["M9", 44.080, 144.985], ["M9", 44.080, 150.985], ["M9", 38.080, 138.985], ["M9", 38.080, 144.985], ["M9", 38.080, 150.985], ["M9", 92.080, 38.985], ["M9", 92.080, 44.985], ["M9", 92.080, 50.985], ["M9", 86.080, 38.985], ["M9", 86.080, 44.985], ["M9", 86.080, 50.985], ["M9", 92.080, 88.985], ["M9", 92.080, 94.985], ["M9", 92.080, 100.985], ["M9", 86.080, 88.985], ["M9", 86.080, 94.985], ["M9", 86.080, 100.985], ["M9", 92.080, 138.985], ["M9", 92.080, 144.985], ["M9", 92.080, 150.985], ["M9", 86.080, 138.985], ["M9", 86.080, 144.985], ["M9", 86.080, 150.985], ["M9", 146.080, 38.985], ["M9", 146.080, 44.985], ["M9", 146.080, 50.985], ["M9", 140.080, 38.985], ["M9", 140.080, 44.985], ["M9", 140.080, 50.985], ["M9", 134.080, 38.985], ["M9", 134.080, 44.985], ["M9", 134.080, 50.985], ["M9", 146.080, 88.985], ["M9", 146.080, 94.985], ["M9", 146.080, 100.985], ["M9", 140.080, 88.985], ["M9", 140.080, 94.985], ["M9", 140.080, 100.985], ["M9", 134.080, 88.985], ["M9", 134.080, 94.985], ["M9", 134.080, 100.985], ["M9", 146.080, 138.985], ["M9", 146.080, 144.985], ["M9", 146.080, 150.985], ["M9", 140.080, 138.985], ["M9", 140.080, 144.985], ["M9", 140.080, 150.985], ["M9", 134.080, 138.985], ["M9", 134.080, 144.985], ["M9", 134.080, 150.985], ["M9", 194.080, 38.985], ["M9", 194.080, 44.985], ["M9", 194.080, 50.985], ["M9", 188.080, 38.985], ["M9", 188.080, 44.985], ["M9", 188.080, 50.985], ["M9", 194.080, 88.985], ["M9", 194.080, 94.985], ["M9", 194.080, 100.985], ["M9", 188.080, 88.985], ["M9", 188.080, 94.985], ["M9", 188.080, 100.985], ["M9", 194.080, 138.985], ["M9", 194.080, 144.985], ["M9", 194.080, 150.985], ["M9", 188.080, 138.985], ["M9", 188.080, 144.985], ["M9", 188.080, 150.985]]
