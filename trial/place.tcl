source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
source $plan_file
load_stage 2_pdn
set block [ord::get_db_block]

# BUFFERS AND REPEATERS
# Each cell goes to its planned centre: the pin buffers beside their pins,
# the repeaters evenly along their routes. Legalization then moves them to
# the nearest free sites.
set site_width 0.054
set row_height 0.27
foreach {name x y} $cell_places {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set left [expr {round(($x - [um [$master getWidth]] / 2.0) / $site_width) * $site_width}]
  set bottom [expr {floor($y / $row_height) * $row_height}]
  $inst setLocation [dbu $left] [dbu $bottom]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Farthest that a pin buffer ended from its pin
set worst 0.0
set worst_name ""
foreach pipe $pipes {
  foreach iterm [[$block findInst $pipe] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    lassign [$iterm getAvgXY] - pin_x pin_y
    foreach other [$net getITerms] {
      if {[$other getInst] eq [$block findInst $pipe]} { continue }
      set box [[$other getInst] getBBox]
      set dx [expr {max(0, max([$box xMin] - $pin_x, $pin_x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $pin_y, $pin_y - [$box yMax]))}]
      set distance [um [expr {$dx + $dy}]]
      if {$distance > $worst} {
        set worst $distance
        set worst_name [[$other getInst] getName]
      }
    }
  }
}
puts [format "pin buffers: farthest %.2f um from its pin (%s)" $worst $worst_name]
if {$worst > $pin_buffer_reach} {
  puts [format "Error: %s stands %.2f um from its pin, more than %.1f um" $worst_name $worst $pin_buffer_reach]
  exit 1
}

# SUPPLY
set failed [check_supply place]
save_stage 3_place
if {$failed} {
  exit 1
}
