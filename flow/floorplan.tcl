source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
file delete $flow_dir/runtime.txt

# DESIGN
read_physical
read_libraries
read_verilog $netlist_file
link_design $design
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# AREAS
# Every DFFHQN flop becomes its scan twin after the floorplan, so the core
# and the regions are sized with the twins' area.
proc scan_area {master} {
  if {[regexp {^DFFHQNx(\d+)(_.*)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFHx$drive$suffix]
    if {$twin ne "NULL"} {
      return [master_area $twin]
    }
  }
  return [master_area $master]
}

set labels [label_units]
set cell_area 0.0
set cell_scan_area 0.0
set cell_count 0
set macros {}
set macro_area 0.0
set unit_area {}
set unit_scan_area {}
set unit_count {}
foreach unit [concat [dict keys $unit_patterns] other] {
  dict set unit_area $unit 0.0
  dict set unit_scan_area $unit 0.0
  dict set unit_count $unit 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  set with_scan [scan_area $master]
  set cell_area [expr {$cell_area + $area}]
  set cell_scan_area [expr {$cell_scan_area + $with_scan}]
  incr cell_count
  if {[dict exists $labels [$inst getName]]} {
    set unit [dict get $labels [$inst getName]]
    dict incr unit_count $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    dict set unit_scan_area $unit [expr {[dict get $unit_scan_area $unit] + $with_scan}]
  }
}
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
set sram_width [um [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [um [[[lindex $macros 0] getMaster] getHeight]]
puts [format "netlist: %d cells, %.1f um2 standard cells (%.1f um2 with scan flops), %d macros %.1f um2" \
        $cell_count $cell_area $cell_scan_area [llength $macros] $macro_area]
foreach unit [dict keys $unit_area] {
  puts [format "unit %-9s %6d cells %8.1f um2, %8.1f um2 with scan" $unit \
          [dict get $unit_count $unit] [dict get $unit_area $unit] [dict get $unit_scan_area $unit]]
}

# PLAN AREAS
# The array and the regions are planned on the units' areas, written here in
# full for another grade. A grade that keeps the default grade's floorplan
# plans on that grade's areas, which PLAN_AREAS names, and its own netlist
# only fills the regions.
set plan_out [open $flow_dir/plan_areas.tcl w]
foreach unit [dict keys $unit_scan_area] {
  puts $plan_out [format "dict set unit_scan_area %s %.17g" $unit [dict get $unit_scan_area $unit]]
}
close $plan_out
set plan_areas [env_or PLAN_AREAS ""]
if {$plan_areas ne ""} {
  source $plan_areas
  puts "plan areas from $plan_areas:"
  foreach unit [dict keys $unit_scan_area] {
    puts [format "unit %-9s planned on %8.1f um2 with scan" $unit [dict get $unit_scan_area $unit]]
  }
}

# OUTLINE
# The core holds the placed area at 48%: the netlist's cells with scan flops,
# grown by what the trial placement added. The die is 1.4:1, so the core is
# solved with the margin on both axes.
set placed_area [expr {$cell_scan_area * $placement_growth}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set m $core_margin
set core_height [expr {(-0.8 * $m + sqrt(0.64 * $m * $m + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
set site [[lindex [$db getLibs] 0] findSite $site_name]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil(($aspect_ratio * ($core_height + 2 * $m) - 2 * $m) / $site_width) * $site_width}]
# The outline is fixed at RTL freeze; the sizing above is then only reported.
if {[llength $frozen_core] == 2} {
  puts [format "sized core %.3f x %.3f um, frozen core %.3f x %.3f um" $core_width $core_height {*}$frozen_core]
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]
puts [format "core %.3f x %.3f um (%.0f um2, target %.0f), die %.3f x %.3f um, ratio %.3f" \
        $core_width $core_height [expr {$core_width * $core_height}] $core_area \
        $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "utilization %.1f%% (netlist cells), %.1f%% (with scan flops), %.1f%% (expected at placement)" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
        [expr {100.0 * ($cell_scan_area + $macro_area) / ($core_width * $core_height)}] \
        [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

# Area that a unit's region needs: its cells as grown by repair at the trial
# placement, at the region's density.
proc need {unit {density ""}} {
  if {$density eq ""} {
    set density [dict get $::region_density $unit]
  }
  return [expr {[dict get $::unit_scan_area $unit] * $::placement_growth / $density}]
}

# PLAN
# The outline's own plan script draws the floorplan, places the SRAM array
# with its channels and sets the regions (flow/plan_landscape.tcl for the
# default, flow/plan_portrait.tcl for the portrait derivative).
source [file join [file dirname [info script]] $plan_script]

# REGIONS
# Each unit's region from the plan's boxes, snapped to rows and sites
foreach {unit box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set x0 [snap $x0 $site_width]
  set x1 [snap $x1 $site_width]
  set y0 [expr {$core_ly + [snap [expr {$y0 - $core_ly}] $row_height]}]
  set y1 [expr {$core_ly + [snap [expr {$y1 - $core_ly}] $row_height]}]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  odb::dbGroup_create $region $unit
  dict set region_um $unit [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
  if {[dict exists $labels [$inst getName]] && [dict exists $region_um [dict get $labels [$inst getName]]]} {
    [$block findGroup [dict get $labels [$inst getName]]] addInst $inst
  }
}

# The window is held to 40% by a partial blockage over both its halves.
lassign [dict get $region_um window_r] rx0 ry0 rx1 ry1
lassign [dict get $region_um window_b] bx0 by0 bx1 by1
set window_blockage [odb::dbBlockage_create $block [dbu [expr {min($rx0, $bx0)}]] [dbu [expr {min($ry0, $by0)}]] \
                       [dbu [expr {max($rx1, $bx1)}]] [dbu [expr {max($ry1, $by1)}]]]
$window_blockage setMaxDensity [expr {100.0 * $window_density}]

# PINS
set_routing_layers -signal $min_signal_layer-$max_signal_layer
place_pins_on_edges

# REPORT
region_report
save_stage 1_floorplan 1
