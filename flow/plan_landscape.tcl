# PLAN
# Regions hold their units' cells as grown by repair at the trial placement.
# East of the array, west to east: the window (R half north, B half south),
# the interpolators (R north-east, B south-east), then fringe and output
# FIFO on the east edge. The north band and the ring region span the window
# and interpolator columns. The column channels are as wide as the plan
# allows, down to the floor, while the window keeps its area at 40%.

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
