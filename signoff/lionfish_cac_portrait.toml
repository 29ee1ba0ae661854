# PORTRAIT DERIVATIVE
# The default grade's netlist at 943 ps, laid out for a portrait slot: its outline and pin edges are
# its own (specification, section "Portrait derivative"); every limit is the locked one.
name = "lionfish_cac-portrait"
include = ["signoff/lionfish_cac.limits.toml", "signoff/lionfish_cac.common.toml"]
design = "design_portrait.json"

[files]
synth = "build/synth/lionfish_cac.v"
def = "build/portrait/flow/final.def"
gds = "build/portrait/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lionfish_cac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lionfish_cac_shift.sdc"]
