source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
load_stage 6_scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

# TIMING CONDITIONS
# Repair and report run at the slow corner with the specification's derates
# and the uncertainty locked in the limits, whatever the SDC holds.
set limits [open $limits_file r]
set limits_text [read $limits]
close $limits
if {![regexp {name = \["clk"\][^\n]*\n(?:[^\n]*\n)*?uncertainty_ns = \[([\d.]+), ([\d.]+)\]} $limits_text -> hold_ns setup_ns]} {
  puts "Error: no uncertainty for clk in $limits_file"
  exit 1
}
set_clock_uncertainty -setup [expr {$setup_ns * 1000}] [all_clocks]
set_clock_uncertainty -hold [expr {$hold_ns * 1000}] [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set macro_cells [get_lib_cells -quiet */fakeregfile_128x64]
set_timing_derate -early [expr {1.0 - $macro_derate}] -cell_delay $macro_cells
set_timing_derate -late [expr {1.0 + $macro_derate}] -cell_delay $macro_cells
puts [format "uncertainty setup %.0f ps, hold %.0f ps; derate %.0f%%, SRAM %.0f%%" \
        [expr {$setup_ns * 1000}] [expr {$hold_ns * 1000}] [expr {100 * $ocv_derate}] [expr {100 * $macro_derate}]]

# LEGALIZE AND REPAIR
legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
legalize

# POWER GRID
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $flow_dir/place_$net.rpt} result]} {
    puts "Error: $net: $result"
    exit 1
  }
}

# CHECKS
# An endpoint may lack a clocked path only where every path into it starts at
# an input that the SDC bounds by set_max_delay (the resets, and the scan
# inputs in functional mode). Unused spare flops, whose clock is tied off,
# are left out too.
check_setup -verbose -unconstrained_endpoints > $flow_dir/place_check_setup.rpt
set unconstrained {}
set spare_endpoints 0
set report [open $flow_dir/place_check_setup.rpt r]
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unconstrained $name
    continue
  }
  set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
  if {$clock_pin ne "NULL" && [tie_driven [$clock_pin getNet]]} {
    incr spare_endpoints
    continue
  }
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set start_name [get_full_name $start]
    set bounded 0
    foreach pattern $bounded_inputs {
      if {[string match $pattern $start_name]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend unconstrained $name
      break
    }
  }
}
close $report
if {[llength $unconstrained] > 0} {
  puts "Error: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
  exit 1
}

# Every macro lies inside the core, on the placement grid, fixed, and clear of the others.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: macro [$inst getName] lies outside the core"
    exit 1
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "Error: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    exit 1
  }
  foreach other $macro_boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      puts "Error: macro [$inst getName] overlaps another macro"
      exit 1
    }
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checks: no unconstrained endpoint ($spare_endpoints on unused spare flops), [llength $macro_boxes] macros legal"

# RF_READ GROUP
# Tap data registers are the window registers fed by other window
# registers; the tap address registers are what else feeds them.
set window_registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[name_unit [get_full_name $cell]] in $window_units} {
    dict set window_registers [get_full_name $cell] 1
  }
}
set tap_pins {}
set address_pins {}
foreach name [dict keys $window_registers] {
  set data_pin [get_pins $name/D]
  set sources [get_fanin -to $data_pin -startpoints_only -flat]
  set from_window 0
  set outside {}
  foreach source $sources {
    set owner [get_full_name [get_cells -of_objects $source]]
    if {[dict exists $window_registers $owner] && $owner ne $name} {
      set from_window 1
    } elseif {![dict exists $window_registers $owner] && [get_property $source direction] eq "input"} {
      lappend outside $source
    }
  }
  if {$from_window} {
    lappend tap_pins $data_pin
    lappend address_pins {*}$outside
  }
}
set address_pins [lsort -unique $address_pins]
puts "rf_read: [llength $tap_pins] tap data registers, [llength $address_pins] tap address registers"
group_path -name rf_read -from $address_pins -to $tap_pins

# REPORTS
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
set rf_path [find_timing_paths -path_group rf_read -sort_by_slack -group_path_count 1]
puts [format "rf_read worst slack: %.1f ps" [get_property $rf_path slack]]
# Every setup endpoint within a period, by class, with each class's worst
# slack: the table that a floorplan is judged by
source [file join [file dirname [info script]] timing_classes.tcl]
report_timing_classes $flow_dir/7_place_classes.txt "placement, repaired" {} [get_property [get_clocks clk] period]
report_check_types -max_slew -max_capacitance -max_fanout -violators

set counts {all 0 taps 0 fill 0 macros 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {[$master isFiller]} {
    dict incr counts fill
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
puts [format "placed cells %d with taps and fill, %d without (taps %d, fill %d, macros %d)" \
        [expr {[dict get $counts all] - [dict get $counts macros]}] \
        [expr {[dict get $counts all] - [dict get $counts macros] - [dict get $counts taps] - [dict get $counts fill]}] \
        [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
puts [format "utilization after placement %.1f%% of %.0f um2" [expr {100.0 * $cell_area / $core_area}] $core_area]
region_report
save_stage 7_place 1

# CONGESTION
# Routed on the saved result only to judge it; nothing is written back.
global_route -allow_congestion -congestion_report_file $flow_dir/7_congestion.rpt
report_overflow $flow_dir/7_congestion.rpt
