include = "signoff/azb.limits.toml"
design = "design.json"

[files]
synth = "build/azb/synth/azb_synth.v"
odb = "build/azb/final/azb_final.odb"
gds = "build/azb/final/azb_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/azb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azb_shift.sdc"]
