name = "lionfish_cac-eco$grade"
include = ["signoff/lionfish_cac.limits.toml", "$grade_goals", "$eco/signoff.toml"]
design = "$eco_build/design.json"

# make eco-signoff passes the ECO's folder, its build folder, the released layout that it started
# from and the grade's functional constraints, and for a grade other than the default also the
# grade's suffix and goals. The ECO's own signoff.toml lists what the change makes of the
# findings, such as constant outputs.
[vars]
eco = "tests/cases/eco_trial"
eco_build = "build/eco/eco_trial"
start = "build/flow"
func_sdc = "constraints/lionfish_cac_func.sdc"
grade = ""
grade_goals = "signoff/grade_default.toml"

[files]
synth = "$eco_build/synth/lionfish_cac.v"
def = "$eco_build/final.def"
gds = "$eco_build/final.gds"

# METAL-ONLY
[frozen]
start = "$start/final.def"
keep = ["base_layers", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lionfish_cac_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and a spare flop put to use is spliced into a chain in metal; scan_en only enables shifting"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized to its own clock before use"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.load_toggle"]
modes = ["func"]
reason = "the load toggle enters clk through the two-flop synchronizer u_cfg_ring.u_toggle_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage[1]"]
modes = ["func"]
reason = "the synchronized ring reset enters clk through the two-flop synchronizer u_cfg_ring.u_ring_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.frame_gray", "u_sequencer.tuser_sticky", "u_sequencer.tlast_sticky", "u_sequencer.dropped_sticky"]
modes = ["func"]
reason = "each status bit enters cfg_clk through its own two-flop synchronizer in u_cfg_ring.g_status_sync; the frame count is Gray-coded and the error bits are sticky"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.holding"]
to = ["u_cfg_ring.pending"]
modes = ["func"]
reason = "holding changes only on a load, on the cfg_clk edge that flips the load toggle, or on a ring reset, during which the load detector copies nothing; pending copies it through u_cfg_ring.u_pending_gate, whose enable follows from a change of the toggle through u_cfg_ring.u_toggle_sync two or more clk cycles later, or, for loads whose toggle crossed during a core reset, from the flag u_cfg_ring.load_in_reset when the reset ends; a load whose edge meets that copy crosses in turn and is copied again within three cycles while copy_busy holds the frame start"
