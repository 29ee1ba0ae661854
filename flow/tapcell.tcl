source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
load_stage 2_pdn
set block [ord::get_db_block]

# TAPS
# Taps double as end caps, so every row stretch beside a macro starts and ends
# with one.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# TAP RULE
# A cell's lower well is common to the row below and its upper well to
# the row above, so each must reach a tap in its own row or in that neighbour.
set taps_by_row {}
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { continue }
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  incr tap_count
}
set rule [dbu $tap_rule]
set worst 0
set beyond 0
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set height [expr {[$box yMax] - $y}]
  incr rows
  set row_worst 0
  foreach neighbour [list [expr {$y - $height}] [expr {$y + $height}]] {
    set xs {}
    foreach key [list $y $neighbour] {
      if {[dict exists $taps_by_row $key]} {
        lappend xs {*}[dict get $taps_by_row $key]
      }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] == 0} {
      set row_worst [expr {[$box xMax] - [$box xMin]}]
      continue
    }
    set points [list [$box xMin] [$box xMax]]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      if {$b > [$box xMin] && $a < [$box xMax]} {
        lappend points [expr {($a + $b) / 2}]
      }
    }
    foreach point $points {
      set nearest -1
      foreach x $xs {
        set d [expr {abs($x - $point)}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
      set row_worst [expr {max($row_worst, $nearest)}]
    }
  }
  set worst [expr {max($worst, $row_worst)}]
  if {$row_worst > $rule} {
    incr beyond
  }
}
puts [format "taps: %d, worst distance to a tap %.2f um (rule %.1f um), rows beyond %d of %d" \
        $tap_count [um $worst] $tap_rule $beyond $rows]
if {$beyond > 0} {
  puts "Error: the tap rule is not met"
  exit 1
}
save_stage 3_tapcell
