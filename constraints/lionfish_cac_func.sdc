# CLOCKS
set core_period 943
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $ring_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode never shifts, so every clock gate follows its own enable and every flop its data pin.
# A layout flow that wants the shift paths repaired too sets ::scan_en_free and leaves the pin untimed.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it carries twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK: INPUT STREAM
set core [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 424 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 377 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# CLK: OUTPUT STREAM
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 377 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 424 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# CLK: RESET
# rst_n is asynchronous and only feeds the first stage of the core reset synchronizer.
# One core period keeps its arrival bounded, and a hold check has no meaning for it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# CFG_CLK: RING
set ring [at_mean_arrival cfg_clk]
set ring_in [get_ports {cfg_sdi cfg_load}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 [get_ports cfg_sdo]
set_output_delay {*}$ring -min 0 [get_ports cfg_sdo]

# CFG_CLK: RESET
# cfg_rst_n is asynchronous and only feeds the first stage of the ring reset synchronizer.
# One ring period keeps its arrival bounded, and a hold check has no meaning for it.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $ring_period
set_false_path -hold -from [get_ports cfg_rst_n]

# SCAN PORTS
# scan_en is 0 in functional mode, so no flop takes its scan input and the
# chains never shift. The scan ports carry no budget in this mode; one core
# period keeps their paths bounded, and a hold check has no meaning for them.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period
set_false_path -hold -from [get_ports {scan_in[*]}]
# The chain ends drive scan_out, which nothing reads in functional mode.
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# Settings enter the core as held data behind a synchronized toggle, and the ring reset through a
# two-flop synchronizer. One core period lets the data settle before the toggle is seen.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $core_period
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Status returns bit by bit through two-flop synchronizers, with the frame count in Gray code.
# One core period keeps the skew between its bits under one count step.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $core_period
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
