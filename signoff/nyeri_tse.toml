include = "signoff/nyeri_tse.limits.toml"
design = "design.json"

[files]
synth = "build/syn/nyeri_tse.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nyeri_tse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nyeri_tse_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
