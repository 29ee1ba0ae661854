# PLAN
# North to south: the input strip under the s_axis pins, the SRAM array, the
# window (R half west, B half east), the interpolators (R south-west, B
# south-east), and fringe stage and output FIFO (the east region) along the
# south edge. The coordinate generator with the active settings (the north
# region) stands west of the window, near the ring pins, and the ring's
# registers east of it.
#
# A pair of macros is MY (pins east), a pin channel and R0 (pins west), and
# pairs stand back to back, apart by the M1 to M3 spacing of the macros'
# obstructions. The single macro is R0 and faces a channel of its own at the
# array's west end. Every channel keeps rows a strap pair wide between the
# halos, so that the pair over it feeds the register files' clock buffers.
set g $region_gap
set halo $macro_halo
set pin_grid 0.048
set pair_width [expr {2 * $m9_strap_width + $m9_pair_gap}]
set channel [snap_up [expr {2 * $halo + $pair_width + 2 * $site_width}] $site_width]
set core_width [expr {$core_ux - $core_lx}]
if {$channel < $sram_pair_channel_min} {
  set channel [snap_up $sram_pair_channel_min $site_width]
}

# Slots of a row of macros from its west end: a channel, or a macro and its
# orientation
set single {channel R0}
set pair {MY channel R0}
switch $sram_array {
  row {
    set array_rows [list [concat $single back $pair back $pair back $pair back $pair]]
    set row_offsets {0}
  }
  rows {
    set array_rows [list [concat $single back $pair back $pair] [concat $pair back $pair]]
    # The lower row's pairs stand under the upper row's, channel under channel.
    set row_offsets [list 0 [expr {$channel + $sram_width + $sram_back_gap}]]
  }
  default {
    puts "Error: SRAM_ARRAY is '$sram_array', not row or rows"
    exit 1
  }
}
proc slot_width {slot} {
  switch $slot {
    channel { return $::channel }
    back { return $::sram_back_gap }
    default { return $::sram_width }
  }
}
proc row_width {slots} {
  set width 0.0
  foreach slot $slots {
    set width [expr {$width + [slot_width $slot]}]
  }
  return $width
}
proc macro_slots {slots} {
  return [lsearch -all -inline -not -regexp $slots {^(channel|back)$}]
}
set array_width [row_width [lindex $array_rows 0]]
set array_count 0
foreach slots $array_rows {
  incr array_count [llength [macro_slots $slots]]
}
if {$array_count != [llength $macros]} {
  puts "Error: the $sram_array array holds $array_count macros, the netlist [llength $macros]"
  exit 1
}
set array_height [expr {[llength $array_rows] * $sram_height + ([llength $array_rows] - 1) * $sram_row_channel}]
set array_uy [snap [expr {$core_uy - $input_strip_height}] $pin_grid]
set array_ly [expr {$array_uy - $array_height}]

# BANDS AND WINDOW
# The east region spans the south edge. With one row the north and ring
# regions flank the window and the interpolators; with two rows they flank
# the array from the north edge down, and the window spans the core below
# them. The window takes the height its area needs, and the interpolators the
# rest down to the east region.
set east_height [expr {max(4.0, [need east] / $core_width)}]
set bottom [expr {$core_ly + $east_height + $g}]
set window_cells 0.0
foreach unit $window_units {
  set window_cells [expr {$window_cells + [dict get $unit_scan_area $unit]}]
}
set window_need [expr {max($window_min_area, $window_cells * $placement_growth / $window_density)}]
if {$sram_array eq "row"} {
  set array_lx $core_lx
  set window_uy [expr {$array_ly - $halo - $g}]
  set side_height [expr {$window_uy - $bottom}]
  set north_box [list $core_lx $bottom [expr {$core_lx + [need north] / $side_height}] $window_uy]
  set ring_box [list [expr {$core_ux - [need ring] / $side_height}] $bottom $core_ux $window_uy]
  set window_lx [expr {[lindex $north_box 2] + $g}]
  set window_ux [expr {[lindex $ring_box 0] - $g}]
} else {
  set free [expr {$core_width - $array_width - 2 * ($halo + $g)}]
  set north_width [expr {$free * [need north] / ([need north] + [need ring])}]
  set ring_width [expr {$free - $north_width}]
  set array_lx [snap [expr {$core_lx + $north_width + $g + $halo}] $site_width]
  set north_box [list $core_lx [expr {$core_uy - [need north] / $north_width}] [expr {$core_lx + $north_width}] $core_uy]
  set ring_box [list [expr {$core_ux - $ring_width}] [expr {$core_uy - [need ring] / $ring_width}] $core_ux $core_uy]
  set window_uy [expr {min($array_ly - $halo, [lindex $north_box 1], [lindex $ring_box 1]) - $g}]
  set window_lx $core_lx
  set window_ux $core_ux
}
set window_width [expr {$window_ux - $window_lx}]
set interp_height [expr {max(4.0, max([need interp_r], [need interp_b]) / (($window_width - $g) / 2.0))}]
set window_height [expr {min($window_uy - $bottom - $interp_height - $g, 1.01 * $window_need / $window_width)}]
set window_ly [expr {$window_uy - $window_height}]
set window_area [expr {$window_width * $window_height}]
puts [format "window region needs %.0f um2 (%.0f um2 of cells after repair at %.0f%%, at least %.0f um2)" \
        $window_need [expr {$window_cells * $placement_growth}] [expr {100 * $window_density}] $window_min_area]
puts [format "window %.1f x %.1f = %.0f um2" $window_width $window_height $window_area]
# The height aims 1% over the need, for snapping its edges to rows and sites,
# and may not fall below it.
if {$window_area < $window_need} {
  puts "Error: the window region does not fit the core"
  exit 1
}
set window_mid [expr {$window_lx + $window_width * [dict get $unit_scan_area window_r] / $window_cells}]
puts [format "sram array %s: %d rows, %.2f x %.2f um at (%.2f %.2f), pin channels %.3f um" $sram_array \
        [llength $array_rows] $array_width $array_height $array_lx $array_ly $channel]

# FLOORPLAN
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# SRAM ARRAY
# Rows sit on the M4 pin grid so every pin lands on a track. Each channel
# gets a soft blockage over the macros beside it, which keeps global
# placement out while repair and hold buffers may still land there.
set index 0
set channel_blockages 0
set y [snap [expr {$array_uy - $sram_height}] $pin_grid]
foreach slots $array_rows offset $row_offsets {
  set x [expr {$array_lx + $offset}]
  set channel_x ""
  foreach slot $slots {
    if {$slot eq "back"} {
      set x [expr {$x + $sram_back_gap}]
      continue
    }
    if {$slot eq "channel"} {
      set channel_x $x
      set x [expr {$x + $channel}]
      continue
    }
    set inst [lindex $macros $index]
    place_macro -macro_name [$inst getName] -location [list [snap_up $x $site_width] $y] -orientation $slot
    $inst setPlacementStatus FIRM
    set bbox [$inst getBBox]
    if {$channel_x ne ""} {
      [odb::dbBlockage_create $block [dbu $channel_x] [dbu $y] [$bbox xMin] [dbu [expr {$y + $sram_height}]]] setSoft
      incr channel_blockages
      set channel_x ""
    }
    puts [format "  %-44s at %.3f %.3f %s" [$inst getName] [um [$bbox xMin]] [um [$bbox yMin]] [$inst getOrient]]
    set x [um [$bbox xMax]]
    incr index
  }
  set y [snap [expr {$y - $sram_row_channel - $sram_height}] $pin_grid]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
# The gap between two rows of macros is too short for a tapped row and is
# blocked hard over each lower macro; the pin channels stay open.
if {[llength $array_rows] > 1} {
  set upper_y0 [snap [expr {$array_uy - $sram_height}] $pin_grid]
  foreach inst [lrange $macros [llength [macro_slots [lindex $array_rows 0]]] end] {
    set bbox [$inst getBBox]
    odb::dbBlockage_create $block [$bbox xMin] [$bbox yMax] [$bbox xMax] [dbu $upper_y0]
    incr channel_blockages
  }
}
puts "channel blockages: $channel_blockages"

# REGIONS
# The input region takes only the sites its cells need, in the middle of the
# strip over the array; the rest of the strip stays open to unassigned logic.
set input_ly [expr {$array_uy + $halo + $g}]
set input_width [expr {min($array_width, max(10.0, [need input] / ($core_uy - $input_ly)))}]
set input_mid [expr {$array_lx + $array_width / 2.0}]
set region_boxes [list \
  window_r [list $window_lx $window_ly $window_mid $window_uy] \
  window_b [list $window_mid $window_ly $window_ux $window_uy] \
  north    $north_box \
  ring     $ring_box \
  interp_r [list $window_lx $bottom [expr {$window_mid - $g / 2.0}] [expr {$window_ly - $g}]] \
  interp_b [list [expr {$window_mid + $g / 2.0}] $bottom $window_ux [expr {$window_ly - $g}]] \
  east     [list $core_lx $core_ly $core_ux [expr {$core_ly + $east_height}]] \
  input    [list [expr {$input_mid - $input_width / 2.0}] $input_ly [expr {$input_mid + $input_width / 2.0}] $core_uy]]
