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

# PLAN
# Regions hold their units' cells as grown by repair at the trial placement.
# East of the array, west to east: the window (R half north, B half south),
# the interpolators (R north-east, B south-east), then fringe and output
# FIFO on the east edge. The north band and the ring region span the window
# and interpolator columns. The column channels are as wide as the plan
# allows, down to the floor, while the window keeps its area at 40%.
proc need {unit {density ""}} {
  if {$density eq ""} {
    set density [dict get $::region_density $unit]
  }
  return [expr {[dict get $::unit_scan_area $unit] * $::placement_growth / $density}]
}

set columns 3
set rows [expr {int(ceil([llength $macros] / double($columns)))}]
set array_height [expr {$rows * $sram_height + ($rows - 1) * $sram_row_channel}]
set array_lx [snap_up [expr {$core_lx + $input_strip_width}] 0.432]
set array_ly [snap [expr {($core_ly + $core_uy - $array_height) / 2.0}] 2.16]
set window_cells 0.0
foreach unit $window_units {
  set window_cells [expr {$window_cells + [dict get $unit_scan_area $unit]}]
}
set window_need [expr {max($window_min_area, $window_cells * $placement_growth / $window_density)}]
set g $region_gap
set full_height [expr {$core_uy - $core_ly}]
proc window_width {height} {
  set interp [expr {max(4.0, max([need interp_r], [need interp_b]) / ($height / 2.0))}]
  return [expr {$::span_width - $interp - $::g}]
}

for {set channel $sram_column_channel} {$channel >= $sram_column_channel_min - 1e-6} {set channel [expr {$channel - 0.432}]} {
  set array_width [expr {$columns * $sram_width + ($columns - 1) * $channel}]
  set array_ux [expr {$array_lx + $array_width}]
  set east_lx [expr {$array_ux + $macro_halo + $g}]
  set east_width [expr {max(4.0, [need east] / $full_height)}]
  set east_column_lx [expr {$core_ux - $east_width}]
  set span_ux [expr {$east_column_lx - $g}]
  set span_width [expr {$span_ux - $east_lx}]
  set tallest [expr {$full_height - ([need north] + [need ring]) / $span_width - 2 * $g}]
  set window_area [expr {[window_width $tallest] * $tallest}]
  puts [format "column channel %.2f um: window up to %.1f x %.1f = %.0f um2" $channel \
          [window_width $tallest] $tallest $window_area]
  if {$window_area >= 1.01 * $window_need} { break }
}
puts [format "window region needs %.0f um2 (%.0f um2 of cells after repair at %.0f%%, at least %.0f um2)" \
        $window_need [expr {$window_cells * $placement_growth}] [expr {100 * $window_density}] $window_min_area]
if {$window_area < 1.01 * $window_need} {
  puts "Error: the window region does not fit the core"
  exit 1
}

# The window gets the least height that holds its area, with a margin for
# snapping its edges to rows and sites.
set low 1.0
set high $tallest
for {set i 0} {$i < 40} {incr i} {
  set mid [expr {($low + $high) / 2.0}]
  if {[window_width $mid] * $mid >= 1.01 * $window_need} {
    set high $mid
  } else {
    set low $mid
  }
}
set window_height $high
set window_area [expr {[window_width $window_height] * $window_height}]

# The height the window leaves goes to the north band and the ring region
# in proportion to their cells.
set bands [expr {$full_height - $window_height - 2 * $g}]
set north_height [expr {$bands * [need north] / ([need north] + [need ring])}]
set ring_height [expr {$bands - $north_height}]
set window_ly [expr {$core_ly + $ring_height + $g}]
set window_uy [expr {$window_ly + $window_height}]
set interp_width [expr {$span_width - [window_width $window_height] - $g}]
set window_lx $east_lx
set window_ux [expr {$span_ux - $interp_width - $g}]
set interp_lx [expr {$window_ux + $g}]
set interp_mid [expr {($window_ly + $window_uy) / 2.0}]
set window_mid [expr {$window_ly + ($window_uy - $window_ly) * [dict get $unit_scan_area window_b] / $window_cells}]
set array_uy [expr {$array_ly + $array_height}]
puts [format "sram array %d x %d, %.2f x %.2f um at (%.2f %.2f), column channels %.2f um" $columns $rows \
        $array_width $array_height $array_lx $array_ly $channel]

# FLOORPLAN
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# SRAM ARRAY
# Mirrored about Y, the macros' pins face east. Rows sit on the M4 pin grid
# so every pin lands on a track.
set pin_grid 0.048
set index 0
foreach inst $macros {
  set column [expr {$index / $rows}]
  set row [expr {$index % $rows}]
  set x [snap [expr {$array_lx + $column * ($sram_width + $channel)}] $site_width]
  set y [snap [expr {$array_ly + $row * ($sram_height + $sram_row_channel)}] $pin_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  puts [format "  %-44s column %d row %d at %.3f %.3f %s" [$inst getName] $column $row \
          [um [$bbox xMin]] [um [$bbox yMin]] [$inst getOrient]]
  incr index
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# Column channels stay free for the pins' escape routing; a soft blockage
# keeps global placement out while repair and hold buffers may still land
# there. Row channels are too short for a tapped row and are blocked hard.
# Both follow the macros as placed.
set by_column {}
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend by_column [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set column_xs [lsort -integer [dict keys $by_column]]
set channel_blockages 0
foreach left [lrange $column_xs 0 end-1] right [lrange $column_xs 1 end] {
  set boxes [dict get $by_column $left]
  set x0 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  [odb::dbBlockage_create $block $x0 $y0 $right $y1] setSoft
  incr channel_blockages
}
set halo [dbu $macro_halo]
foreach x $column_xs {
  set boxes [lsort -integer -index 1 [dict get $by_column $x]]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    odb::dbBlockage_create $block [expr {[lindex $lower 0] - $halo}] [lindex $lower 3] \
      [expr {[lindex $lower 2] + $halo}] [lindex $upper 1]
    incr channel_blockages
  }
}
puts "channel blockages: $channel_blockages"

# REGIONS
# The input region takes only the rows its cells need, in the middle of the
# strip; the rest of the strip stays open to unassigned logic.
set input_ux [expr {$array_lx - $macro_halo - $g}]
set input_height [expr {min($array_uy - $array_ly, max(10.0, [need input] / ($input_ux - $core_lx)))}]
set input_mid [expr {($array_ly + $array_uy) / 2.0}]
set region_boxes [list \
  window_r [list $window_lx $window_mid $window_ux $window_uy] \
  window_b [list $window_lx $window_ly $window_ux $window_mid] \
  north    [list $east_lx [expr {$core_uy - $north_height}] $span_ux $core_uy] \
  ring     [list $east_lx $core_ly $span_ux [expr {$core_ly + $ring_height}]] \
  interp_r [list $interp_lx $interp_mid $span_ux $window_uy] \
  interp_b [list $interp_lx $window_ly $span_ux $interp_mid] \
  east     [list $east_column_lx $core_ly $core_ux $core_uy] \
  input    [list $core_lx [expr {$input_mid - $input_height / 2.0}] $input_ux [expr {$input_mid + $input_height / 2.0}]]]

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
lassign [dict get $region_um window_b] x0 y0
lassign [dict get $region_um window_r] - - x1 y1
set window_blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
$window_blockage setMaxDensity [expr {100.0 * $window_density}]

# PINS
set_routing_layers -signal $min_signal_layer-$max_signal_layer
place_pins_on_edges

# REPORT
region_report
save_stage 1_floorplan 1
