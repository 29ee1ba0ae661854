name = "lionfish_cac-g1150"
include = ["signoff/lionfish_cac.limits.toml", "signoff/lionfish_cac.common.toml", "signoff/grade_g1150.toml"]
design = "design_g1150.json"

[files]
synth = "build/g1150/synth/lionfish_cac.v"
def = "build/g1150/flow/final.def"
gds = "build/g1150/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lionfish_cac_g1150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lionfish_cac_shift.sdc"]
