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
