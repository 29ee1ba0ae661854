source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
source $plan_file
load_stage 1_floorplan
set block [ord::get_db_block]
lassign $die die_width die_height
lassign $block_size block_width block_height

# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails in every row, joined by the plan's M3 strap pairs and by M5 strap
# pairs in its stack band. Only the M5 pairs rise to Pad: the other bands
# are too narrow for a stack to keep clear of the blocks' M8 and M9
# obstructions. The Pad straps run over the whole die and so cross the
# blocks' M9 straps too.
define_pdn_grid -name top -voltage_domains CORE -pins Pad
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_connect -grid top -layers {M1 M2}

proc strap_pair {layer width gap x} {
  set offset [expr {round(($x - $width - $gap / 2.0) / 0.036) * 0.036}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $gap -pitch [expr {4 * $width + 2 * $gap}] \
    -offset $offset -number_of_straps 1 -starts_with POWER
}
foreach x $rail_pairs {
  strap_pair M3 $m3_strap_width $m3_strap_gap $x
}
# The M5 pairs stand at least stack_clearance from the blocks' east edge,
# because their stacks' M8 and M9 pads run along the blocks' wide M8 and M9
# obstructions, and the deck asks 1.0 um beside wide metal.
lassign $stack_band band_name band_x band_width
set pair_width [expr {2 * $m5_strap_width + $m5_strap_gap}]
set first [expr {$band_x + $stack_clearance + $pair_width / 2.0}]
set last [expr {$band_x + $band_width - 0.2 - $pair_width / 2.0}]
if {$last < $first} {
  set article [expr {[string match {[aeiou]*} $band_name] ? "an" : "a"}]
  puts [format "Error: %s %s of %.3f um leaves no room for a strap pair %.2f um from the blocks" \
          $article $band_name $band_width $stack_clearance]
  exit 1
}
set pairs [expr {1 + int(($last - $first) / $corridor_strap_pitch)}]
for {set i 0} {$i < $pairs} {incr i} {
  strap_pair M5 $m5_strap_width $m5_strap_gap [expr {$last - $i * $corridor_strap_pitch}]
}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M5}

add_pdn_stripe -grid top -layer Pad -width $pad_strap_width -spacing $pad_strap_gap \
  -pitch [expr {2 * ($pad_strap_width + $pad_strap_gap)}] -offset [expr {$pad_strap_gap / 2.0}] -starts_with POWER
add_pdn_connect -grid top -layers {M5 Pad}

# BLOCK JOIN
# Each block's VDD and VSS straps on M9 take vias from the Pad straps above.
define_pdn_grid -name blocks -macro -cells $block_cell -voltage_domains CORE
add_pdn_connect -grid blocks -layers {M9 Pad}

set failed_vias $trial_dir/pdn_failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias

# A via that pdngen could not draw stops the stage: the strap count would
# still pass a block strap that kept some of its vias.
if {[file exists $failed_vias]} {
  set stream [open $failed_vias]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
  close $stream
  puts "Error: pdngen could not draw $count vias, see $failed_vias"
  exit 1
}

# CHECK
set failed [check_supply pdn -floorplanning]
save_stage 2_pdn
if {$failed} {
  exit 1
}
