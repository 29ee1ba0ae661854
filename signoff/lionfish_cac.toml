include = ["signoff/lionfish_cac.limits.toml", "signoff/lionfish_cac.common.toml"]
design = "design.json"

[files]
synth = "build/synth/lionfish_cac.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lionfish_cac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lionfish_cac_shift.sdc"]
