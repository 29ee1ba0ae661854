kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# POWER
# The register file's Liberty model gives its own power, and a macro_mw here would be
# added on top of it. Nothing is added: the goal below holds the IR analysis to at
# least the requirements' 3 mW for each of the nine SRAMs at full rate.

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["cfg_sdi", "cfg_load", "cfg_sdo"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_row_cycles"
max = 128

# OUTLINE
# Fixed at RTL freeze: die 171.612 x 122.580 um at 1.4:1, from 48% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 21037

# IR BASIS
[[goal]]
figure = "macro_power_mw"
min = 27.0
