source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
load_stage 3_place
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

# GLOBAL ROUTE
# Sizes are judged here: a route that does not converge stops the stage with
# its overflow, and no detailed route starts.
set congestion_file $trial_dir/4_congestion.rpt
file delete $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  puts "Error: global routing did not converge: $message"
  exit 1
}
puts "global route: converged"
if {[env_or ROUTE_STOP ""] eq "global"} {
  save_stage 4_global
  exit 0
}

# DETAILED ROUTE
set drc_file $trial_dir/4_route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_time_limit 3600
if {![file exists $drc_file]} {
  puts "Error: the router wrote no violation report"
  exit 1
}
set stream [open $drc_file]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
close $stream
puts "router violations: $violations"

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

# SUPPLY
set failed [check_supply route]

save_stage 4_route
if {$violations > 0 || $failed} {
  puts "Error: $violations router violations, power grid check [expr {$failed ? "failed" : "passed"}]"
  exit 1
}
