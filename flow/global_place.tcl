source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
load_stage 4_scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
source [file join [file dirname [info script]] spares.tcl]

# ROOT GATE
# Where the clock pin's edge lies far from the core's middle (root_gate_central),
# the root gate is held in the middle through global placement, so that the
# clock pin lands level with it and the tree starts from the centre.
set root_gate [$block findInst u_root_gate.u_icg]
if {[info exists root_gate_central] && $root_gate_central} {
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $middle_y && $middle_y < [$box yMax] && [$box xMin] <= $middle_x && $middle_x < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set x [expr {[$box xMin] + ($middle_x - [$box xMin]) / $site_width * $site_width}]
      $root_gate setOrient [$row getOrient]
      $root_gate setLocation $x [$box yMin]
      $root_gate setPlacementStatus FIRM
      break
    }
  }
  if {[$root_gate getPlacementStatus] ne "FIRM"} {
    puts "Error: no row at the core's middle for the root gate"
    exit 1
  }
  puts [format "root gate held at (%.2f %.2f)" {*}[lmap v [$root_gate getLocation] {um $v}]]
}

# PLACEMENT
# A first pass without the pins gives place_pins the cells' locations; the
# pins then stay on their planned edges.
global_placement -skip_io -density $place_density
place_pins_on_edges
global_placement -timing_driven -routability_driven -density $place_density
if {[$root_gate getPlacementStatus] eq "FIRM"} {
  $root_gate setPlacementStatus PLACED
}

# REPORT
region_report
save_stage 5_global_place 1

# CONGESTION
# Routed on the saved result only to judge it; nothing is written back.
global_route -allow_congestion -congestion_report_file $flow_dir/5_congestion.rpt
report_overflow $flow_dir/5_congestion.rpt
