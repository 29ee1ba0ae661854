# DESIGN
# One corner a session, as sign-off times them. With several loaded, clock
# latencies can mix corners and hide hold.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
suppress_message STA 1212
foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design lionfish_cac

# CONSTRAINTS
# The port budgets stand at the mean clock arrival, so the parasitics are
# read before the SDC, and again after it as sign-off does.
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation -report_unannotated

# WORST PATHS
set out $::env(OUT)
file mkdir $out
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format summary -digits 1 > $out/$name.txt
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/$name.rpt
}

# PATH CLASSES
set sram [get_cells -filter "ref_name == fakeregfile_128x64" *]
set flops [all_registers -edge_triggered]
set classes [list \
  data_pin     [list -to [get_pins -of_objects $flops -filter "name == D"]] \
  scan_pin     [list -to [get_pins -of_objects $flops -filter "name == SI"]] \
  window_read  [list -from [get_cells u_coord_gen.g_lane*st7_*] -to [get_cells u_window_rf.g_port*tap_q*]] \
  sram_read    [list -from $sram] \
  sram_write   [list -to $sram] \
  port_input   [list -from [all_inputs]] \
  port_output  [list -to [all_outputs]] \
  clock_gate   [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]] \
  ring_to_core [list -from [get_clocks cfg_clk] -to [get_clocks clk]] \
  core_to_ring [list -from [get_clocks clk] -to [get_clocks cfg_clk]]]
foreach {name arguments} $classes {
  foreach side {max min} {
    puts "class $name $side"
    report_checks -path_delay $side {*}$arguments -group_path_count 1 -format summary -digits 1
  }
}
