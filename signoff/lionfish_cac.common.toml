# SHARED BY THE GRADES
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

[power]
workload = "test=workload"
# Full load is the sustained stretch of the workload run, two frames at full rate, which the
# bench marks. The whole run also holds settings loads with the core clock gated.
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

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

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63:60 of an output beat are zero by the interface's beat format"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 63:60 of an input beat are ignored by the interface's beat format"
