include = "signoff/wou.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wou_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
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
