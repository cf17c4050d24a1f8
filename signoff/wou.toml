include = "signoff/wou.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wou_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-aligned, and CONTROL is the only writable register and uses bits 1 to 0"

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
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_word", "u_regs.held_control"]
reason = "held stable in reg_clk while the request is up, and taken in core_clk only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "held stable in core_clk while the acknowledge is up, and taken in reg_clk only after the synchronized acknowledge is seen"

# Static IR: fed at the M9 strap segments under each 16 um bump pad, VDD and VSS
# pads each on a 50 um pitch; the power grid stage writes this list
# (reports/2_5_pdn_sources.toml) for the die that it builds.
[power]
mode = "func"
sources.VDD = [["M9", 23.080, 6.020], ["M9", 23.080, 12.020], ["M9", 23.080, 18.020], ["M9", 17.080, 6.020], ["M9", 17.080, 12.020], ["M9", 17.080, 18.020], ["M9", 11.080, 6.020], ["M9", 11.080, 12.020], ["M9", 11.080, 18.020], ["M9", 23.080, 56.020], ["M9", 23.080, 62.020], ["M9", 23.080, 68.020], ["M9", 17.080, 56.020], ["M9", 17.080, 62.020], ["M9", 17.080, 68.020], ["M9", 11.080, 56.020], ["M9", 11.080, 62.020], ["M9", 11.080, 68.020], ["M9", 23.080, 106.020], ["M9", 23.080, 112.020], ["M9", 23.080, 118.020], ["M9", 17.080, 106.020], ["M9", 17.080, 112.020], ["M9", 17.080, 118.020], ["M9", 11.080, 106.020], ["M9", 11.080, 112.020], ["M9", 11.080, 118.020], ["M9", 71.080, 6.020], ["M9", 71.080, 12.020], ["M9", 71.080, 18.020], ["M9", 65.080, 6.020], ["M9", 65.080, 12.020], ["M9", 65.080, 18.020], ["M9", 71.080, 56.020], ["M9", 71.080, 62.020], ["M9", 71.080, 68.020], ["M9", 65.080, 56.020], ["M9", 65.080, 62.020], ["M9", 65.080, 68.020], ["M9", 71.080, 106.020], ["M9", 71.080, 112.020], ["M9", 71.080, 118.020], ["M9", 65.080, 106.020], ["M9", 65.080, 112.020], ["M9", 65.080, 118.020], ["M9", 119.080, 6.020], ["M9", 119.080, 12.020], ["M9", 119.080, 18.020], ["M9", 113.080, 6.020], ["M9", 113.080, 12.020], ["M9", 113.080, 18.020], ["M9", 119.080, 56.020], ["M9", 119.080, 62.020], ["M9", 119.080, 68.020], ["M9", 113.080, 56.020], ["M9", 113.080, 62.020], ["M9", 113.080, 68.020], ["M9", 119.080, 106.020], ["M9", 119.080, 112.020], ["M9", 119.080, 118.020], ["M9", 113.080, 106.020], ["M9", 113.080, 112.020], ["M9", 113.080, 118.020], ["M9", 173.080, 6.020], ["M9", 173.080, 12.020], ["M9", 173.080, 18.020], ["M9", 167.080, 6.020], ["M9", 167.080, 12.020], ["M9", 167.080, 18.020], ["M9", 161.080, 6.020], ["M9", 161.080, 12.020], ["M9", 161.080, 18.020], ["M9", 173.080, 56.020], ["M9", 173.080, 62.020], ["M9", 173.080, 68.020], ["M9", 167.080, 56.020], ["M9", 167.080, 62.020], ["M9", 167.080, 68.020], ["M9", 161.080, 56.020], ["M9", 161.080, 62.020], ["M9", 161.080, 68.020], ["M9", 173.080, 106.020], ["M9", 173.080, 112.020], ["M9", 173.080, 118.020], ["M9", 167.080, 106.020], ["M9", 167.080, 112.020], ["M9", 167.080, 118.020], ["M9", 161.080, 106.020], ["M9", 161.080, 112.020], ["M9", 161.080, 118.020]]
sources.VSS = [["M9", 44.080, 31.020], ["M9", 44.080, 37.020], ["M9", 44.080, 43.020], ["M9", 38.080, 31.020], ["M9", 38.080, 37.020], ["M9", 38.080, 43.020], ["M9", 44.080, 81.020], ["M9", 44.080, 87.020], ["M9", 44.080, 93.020], ["M9", 38.080, 81.020], ["M9", 38.080, 87.020], ["M9", 38.080, 93.020], ["M9", 44.080, 131.020], ["M9", 44.080, 137.020], ["M9", 44.080, 143.020], ["M9", 38.080, 131.020], ["M9", 38.080, 137.020], ["M9", 38.080, 143.020], ["M9", 98.080, 31.020], ["M9", 98.080, 37.020], ["M9", 98.080, 43.020], ["M9", 92.080, 31.020], ["M9", 92.080, 37.020], ["M9", 92.080, 43.020], ["M9", 86.080, 31.020], ["M9", 86.080, 37.020], ["M9", 86.080, 43.020], ["M9", 98.080, 81.020], ["M9", 98.080, 87.020], ["M9", 98.080, 93.020], ["M9", 92.080, 81.020], ["M9", 92.080, 87.020], ["M9", 92.080, 93.020], ["M9", 86.080, 81.020], ["M9", 86.080, 87.020], ["M9", 86.080, 93.020], ["M9", 98.080, 131.020], ["M9", 98.080, 137.020], ["M9", 98.080, 143.020], ["M9", 92.080, 131.020], ["M9", 92.080, 137.020], ["M9", 92.080, 143.020], ["M9", 86.080, 131.020], ["M9", 86.080, 137.020], ["M9", 86.080, 143.020], ["M9", 146.080, 31.020], ["M9", 146.080, 37.020], ["M9", 146.080, 43.020], ["M9", 140.080, 31.020], ["M9", 140.080, 37.020], ["M9", 140.080, 43.020], ["M9", 146.080, 81.020], ["M9", 146.080, 87.020], ["M9", 146.080, 93.020], ["M9", 140.080, 81.020], ["M9", 140.080, 87.020], ["M9", 140.080, 93.020], ["M9", 146.080, 131.020], ["M9", 146.080, 137.020], ["M9", 146.080, 143.020], ["M9", 140.080, 131.020], ["M9", 140.080, 137.020], ["M9", 140.080, 143.020], ["M9", 194.080, 31.020], ["M9", 194.080, 37.020], ["M9", 194.080, 43.020], ["M9", 188.080, 31.020], ["M9", 188.080, 37.020], ["M9", 188.080, 43.020], ["M9", 194.080, 81.020], ["M9", 194.080, 87.020], ["M9", 194.080, 93.020], ["M9", 188.080, 81.020], ["M9", 188.080, 87.020], ["M9", 188.080, 93.020], ["M9", 194.080, 131.020], ["M9", 194.080, 137.020], ["M9", 194.080, 143.020], ["M9", 188.080, 131.020], ["M9", 188.080, 137.020], ["M9", 188.080, 143.020]]
