source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
load_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]

# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 STRAP PAIRS
# Every stretch of rows between macros needs a strap of each net, so pairs
# go over each SRAM, into each stretch of rows, and then about every 20 um.
# A stretch that starts or ends beside a macro gets a pair at that end, where
# the register files' clock buffers stand, and the pitch counts from there.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set pair_width [expr {2 * $m9_strap_width + $m9_pair_gap}]
set centres {}
foreach inst $macros {
  set bbox [$inst getBBox]
  lappend centres [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2.0}]
}
set centres [lsort -real -unique $centres]
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [um [$box xMin]] [um [$box xMax]]]
}
set spans [lsort -unique $spans]
set spans [lsort -command {apply {{a b} {
  expr {([lindex $a 1] - [lindex $a 0]) < ([lindex $b 1] - [lindex $b 0]) ? -1 : 1}
}}} $spans]
foreach span $spans {
  lassign $span x0 x1
  set lo [expr {$x0 + $pair_width / 2.0}]
  set hi [expr {min($x1 - $pair_width / 2.0, $core_ux - $pair_width - 0.1)}]
  if {$hi < $lo} {
    puts [format "Error: rows from %.3f to %.3f are too short for a strap pair" $x0 $x1]
    exit 1
  }
  set wide [expr {$x1 - $x0 > $m9_strap_pitch}]
  set first [expr {$x0 - $m9_strap_pitch / 2.0}]
  if {$wide && $x0 > $core_lx + 0.01} {
    set first [expr {$lo + $m9_macro_clearance}]
    lappend centres $first
  }
  set last [expr {$x1 + $m9_strap_pitch / 2.0}]
  if {$wide && $x1 < $core_ux - 0.01} {
    set last [expr {$hi - $m9_macro_clearance}]
    lappend centres $last
  }
  set points [list $first]
  foreach c $centres {
    if {$c >= $x0 && $c <= $x1 && $c > $first && $c < $last} {
      lappend points $c
    }
  }
  lappend points $last
  foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
    set count [expr {int(ceil(($q - $p) / $m9_strap_pitch - 1e-6)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
      set c [expr {$p + $i * ($q - $p) / ($count + 1)}]
      lappend centres [expr {min(max($c, $lo), $hi)}]
    }
  }
  set centres [lsort -real -unique $centres]
}
puts "M9 pairs at: [join [lmap c $centres {format %.2f $c}] { }]"

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach c $centres {
  set offset [expr {round(($c - $m9_pair_gap / 2.0 - $m9_strap_width / 2.0 - $core_lx) / 0.008) * 0.008}]
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_pair_gap \
    -pitch [expr {2 * $pair_width}] -offset $offset -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
# A cut pitch of 0.114 um keeps the V6 and V8 arrays of the stacks apart by
# the deck's spacing; the generated default is tighter. Four columns keep each
# stack's M7 pad within the deck's 0.64 um width (the full 1.6 um strap gave
# 1.536 um pads) and its M5 pad clear of the even multiples of the M5 width
# that the deck forbids (five columns gave 0.48 um).
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# SRAM GRID
set sram_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4

file delete -force $flow_dir/pdn_failed_vias.rpt
pdngen -failed_via_report $flow_dir/pdn_failed_vias.rpt

# A stack that pdngen could not draw leaves its rails unfed. Only the SRAM
# grid may lose vias, where the macros' own pins stand in the way.
# pdngen writes the report only when a via failed.
set failed_core 0
if {[file exists $flow_dir/pdn_failed_vias.rpt]} {
  set report [open $flow_dir/pdn_failed_vias.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:* core *" $line]} {
      incr failed_core
    }
  }
  close $report
}
if {$failed_core > 0} {
  puts "Error: $failed_core vias of the core grid failed, see $flow_dir/pdn_failed_vias.rpt"
  exit 1
}

# M8 STRAPS
# pdngen will not stack rail vias past straps of its own grid, so the M8
# straps are drawn after it. Each is centred on a rail of its own net, where
# it merges with the stacks' M8 pads; the other net's rails three rows away
# keep their stacks clear. Straps stop short of the SRAMs, whose M4 stripes
# carry stacks at other heights.
set rails {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom_net [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
  set top_net [expr {$bottom_net eq "VSS" ? "VDD" : "VSS"}]
  dict set rails [$box yMin] $bottom_net
  dict set rails [$box yMax] $top_net
}
set rail_ys [lsort -integer [dict keys $rails]]
set m8_layer [[[ord::get_db] getTech] findLayer M8]
set half [expr {[dbu $m8_strap_width] / 2}]
set keepouts {}
foreach inst $macros {
  set bbox [$inst getBBox]
  lappend keepouts [list [expr {[$bbox xMin] - [dbu 0.5]}] [expr {[$bbox xMax] + [dbu 0.5]}] \
                      [expr {[$bbox yMin] - [dbu 0.5]}] [expr {[$bbox yMax] + [dbu 0.5]}]]
}
set straps 0
for {set i 1} {$i + 3 < [llength $rail_ys]} {incr i $m8_strap_rows} {
  foreach y [list [lindex $rail_ys $i] [lindex $rail_ys [expr {$i + 3}]]] {
    set net [$block findNet [dict get $rails $y]]
    set swire [lindex [$net getSWires] 0]
    set pieces [list [list [$core xMin] [$core xMax]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 kx1 ky0 ky1
      if {$y + $half < $ky0 || $y - $half > $ky1} { continue }
      set cut {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$kx1 <= $px0 || $kx0 >= $px1} {
          lappend cut $piece
          continue
        }
        if {$kx0 > $px0} { lappend cut [list $px0 $kx0] }
        if {$kx1 < $px1} { lappend cut [list $kx1 $px1] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 - $px0 < [dbu 1.0]} { continue }
      odb::dbSBox_create $swire $m8_layer $px0 [expr {$y - $half}] $px1 [expr {$y + $half}] STRIPE
      incr straps
    }
  }
}
puts "M8 strap pieces: $straps"

# CHECK
# The platform gives M8 and M9 no resistance, so the extraction rules'
# values are set before the grid is analysed.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $flow_dir/pdn_$net.rpt} result]} {
    puts "Error: $net: $result"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
save_stage 2_pdn 1
