source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
load_stage 4_scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
source [file join [file dirname [info script]] spares.tcl]

# PLACEMENT
# A first pass without the pins gives place_pins the cells' locations; the
# pins then stay on their planned edges.
global_placement -skip_io -density $place_density
place_pins_on_edges
global_placement -timing_driven -routability_driven -density $place_density

# REPORT
region_report
save_stage 5_global_place 1

# CONGESTION
# Routed on the saved result only to judge it; nothing is written back.
global_route -allow_congestion -congestion_report_file $flow_dir/5_congestion.rpt
report_overflow $flow_dir/5_congestion.rpt
