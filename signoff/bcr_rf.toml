include = "signoff/bcr_rf.limits.toml"
design = "design_rf.json"

[files]
synth = "build/bcr_rf/bcr/synth.v"
def = "build/bcr_rf/bcr/final.def"
gds = "build/bcr_rf/bcr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcr_shift.sdc"]
