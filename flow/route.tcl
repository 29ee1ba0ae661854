source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
set stage_start [clock milliseconds]

# DESIGN
load_corners 8_cts
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

# SRAM PIN EDGES
# The register files' M4 pins sit 24 nm from the ends of their own M4 supply
# stripes. Where an M5 track crosses a pin, the router drops a via onto it and
# the via's M4 patch breaks spacing to the stripe; with M5 kept off the pin
# edge it leaves each pin by an M4 stub instead. The strips are removed with
# the other blockages in the final stage.
set sram_edge_keepout {0.2 0.1}
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lassign $sram_edge_keepout inside outside
  lassign [[$inst findITerm rclk] getAvgXY] - pin_x
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {[$box xMax] - [dbu $inside]}]
    set x1 [expr {[$box xMax] + [dbu $outside]}]
  } else {
    set x0 [expr {[$box xMin] - [dbu $outside]}]
    set x1 [expr {[$box xMin] + [dbu $inside]}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# GLOBAL ROUTE
# Overflow is judged before anything is repaired: a route that does not
# converge stops the stage with its congestion by region.
set congestion_file $flow_dir/9_congestion.rpt
file delete $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file} message]} {
  puts "Error: global routing did not converge: $message"
  if {[file exists $congestion_file]} {
    report_overflow $congestion_file
  }
  exit 1
}
if {[file exists $congestion_file]} {
  report_overflow $congestion_file
}

# REPAIR ON GLOBAL ROUTES
set hold_margin 5
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin

# MEASUREMENT STOP
# A trial may stop here, repaired on global routes and before any power
# recovery, with its failing setup endpoints grouped by class at SS in func:
# ROUTE_STOP=repaired saves 9_repaired and ends the stage.
if {[env_or ROUTE_STOP ""] eq "repaired"} {
  source [file join [file dirname [info script]] timing_classes.tcl]
  report_tns
  report_wns
  report_timing_classes $flow_dir/9_repaired_classes.txt "global routes, repaired, before recovery" ss
  report_timing_classes $flow_dir/9_repaired_margin.txt "global routes, repaired, before recovery" ss \
    [expr {$setup_margin + 10.0}]
  report_gate_enables ss
  report_checks -path_delay max -from [get_ports m_axis_tready] -format full_clock -digits 1
  report_clock_arrivals {ss ff} 30.0
  save_stage 9_repaired
  exit 0
}

# POWER RECOVERY
# Cells and registers on paths with slack move to a slower threshold and a
# smaller size, keeping the margin that setup repair reached for detailed
# routing and extraction. The port buffers are held by the clock tree stage,
# and the m_axis_tready cone, whose budget is the chip's, is held here.
set ready_cone {}
foreach cell [get_fanout -from [get_ports m_axis_tready] -flat -only_cells] {
  if {[get_full_name $cell] ne ""} {
    lappend ready_cone $cell
  }
}
set_dont_touch $ready_cone
lassign [recover_power $setup_margin SDF*] candidates steps
puts "power recovery: $steps steps on $candidates registers with slack"
lassign [recover_power $setup_margin] candidates steps
puts "power recovery: $steps steps on $candidates cells with slack"
unset_dont_touch $ready_cone
repair_design

# A change can still slow a path beside the cell, through the load on its
# driver or a register's clock pin, so setup repair mends what fell under
# the margin: by the hook that REPAIR_AFTER_RECOVERY names, or else plainly.
set repair_hook [env_or REPAIR_AFTER_RECOVERY ""]
if {$repair_hook ne ""} {
  source $repair_hook
} else {
  repair_timing -setup -setup_margin $setup_margin
}

unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*xp67*]
free_stray_buffers
legalize
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The kit's technology LEF gives no antenna rules, so the check is expected
# to find nothing; a finding would be repaired here.
set antennas [check_antennas -report_file $flow_dir/9_antenna_global.rpt]
puts "antenna violations on global routes: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
set route_drc_file $flow_dir/9_route_drc.rpt
detailed_route -output_drc $route_drc_file -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_time_limit 5400
set violations [route_violations $route_drc_file]
puts "router violations: $violations"

# A net left with violations loses its wires and is routed again, once.
if {$violations > 0} {
  set nets [violation_nets $route_drc_file]
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $route_drc_file -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -droute_time_limit 1800
  set violations [route_violations $route_drc_file]
  puts "router violations after [llength $nets] nets were routed again: $violations"
}

# A cell whose pin the router still cannot clear moves to the nearest free
# place 3 um toward the core's centre, the other cells locked, and its nets
# are routed again with the violating ones. Beside it the rows are full, so a
# shorter move only puts it back.
if {$violations > 0} {
  set nets [violation_nets $route_drc_file]
  set cells [violation_sources $route_drc_file inst]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + ($x > $centre_x ? -1 : 1) * [dbu 3.0]}] $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
    }
  }
  legalize
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $route_drc_file -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -droute_time_limit 1800
  set violations [route_violations $route_drc_file]
  puts "router violations after [llength $cells] cells moved and their nets were routed again: $violations"
  foreach inst $cells {
    puts [format "  moved %s to (%.3f %.3f)" [$inst getName] {*}[lmap v [$inst getLocation] {um $v}]]
  }
}
set antennas [check_antennas -report_file $flow_dir/9_antenna.rpt]
puts "antenna violations: $antennas"

# FILL
# Plain fillers of each threshold voltage, so every gap matches the implant
# of its neighbours. Decap cells carry M1 shapes that the wires could touch.
without_partial_blockages {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
}
global_connect

# SAVE
# Extraction drops the router's patches from the database, so the stage is
# written first and timed after.
save_stage 9_route 1
if {$violations > 0 || $antennas > 0} {
  puts "Error: $violations router violations and $antennas antenna violations remain"
  exit 1
}

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $flow_dir/9_route.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals {ss ff} 30.0
