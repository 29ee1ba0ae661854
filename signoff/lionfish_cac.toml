include = "signoff/lionfish_cac.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lionfish_cac.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lionfish_cac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lionfish_cac_shift.sdc"]

[power]
workload = "test=workload"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; scan_en only enables shifting"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized to its own clock before use"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["shift"]
reason = "the ring reset pin in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the core reset pin in shift mode"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so no flop takes a scan input and scan_in is never sampled"
