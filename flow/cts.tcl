source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
set stage_start [clock milliseconds]

# DESIGN
puts "loading $flow_dir/7_place.odb at ss, ff"
read_corner_libraries {ss ff}
read_db $flow_dir/7_place.odb
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches gets a buffer of its own between it and the
# logic. Clock ports and the scan enable, which is held in both modes, are
# left out.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
free_stray_buffers
legalize

# SRAM CLOCK PINS OFF
# The tree builder would give the register files a macro tree of their own,
# clocked well apart from the registers. Their pins leave the tree here and
# are hung on the gated branch again once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# TREE
# SLVT buffers keep the insertion delay within the 250 ps of the budget at
# SS, which the root gate's enable path needs. The largest sizes are left to
# the roots: in the tree they cost 4 ps of insertion and 250 um of clock
# wire on the 1.3 placement.
set clock_buffers {}
foreach size {4 6f 8 10 12f} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_SL
}
set clock_skew_limit 30
# The tree is built with the sub-x1 sizes barred, as in release 1.2. With
# them free the builder chose a deeper trunk on the same placement (16 ps
# more insertion).
set tree_dont_use [get_lib_cells {*xp*_ASAP7* *x1p*_ASAP7*}]
set_dont_use $tree_dont_use
clock_tree_synthesis -max_skew $clock_skew_limit -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL
unset_dont_use $tree_dont_use
set_dont_use $dont_use_cells

# ROOT CLUSTER
# The root gate, the buffer that feeds it and the first buffer of the gated
# trunk stand together and draw the largest clock currents. They move as one
# under the nearest M9 pair, so the wires among them stay as built.
set root_gate [$block findInst u_root_gate.u_icg]
set root_box [$root_gate getBBox]
set root_x [um [expr {([$root_box xMin] + [$root_box xMax]) / 2}]]
set pair_centres [lmap vdd [strap_centres VDD] {expr {$vdd + ($m9_strap_width + $m9_pair_gap) / 2.0}}]
set pair [lindex [lsort -real -index 0 [lmap c $pair_centres {list [expr {abs($c - $root_x)}] $c}]] 0 1]
set shift [dbu [expr {$pair - $root_x}]]
set cluster [list $root_gate]
foreach iterm [[[$root_gate findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { lappend cluster [$iterm getInst] }
}
foreach iterm [[[$root_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend cluster [$iterm getInst]
  }
}
foreach inst $cluster {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
}
legalize
puts [format "root cluster of %d cells moved from %.2f to %.2f um" [llength $cluster] $root_x $pair]

# PORT BUFFERS BESIDE THEIR PINS
# Each input's buffer is fixed beside its pin once the tree stands: fixed
# before it, they cost the tree 6 ps of insertion on the same placement.
source [file join [file dirname [info script]] port_buffers.tcl]
place_port_buffers
legalize

# SRAM CLOCK PINS ON
# The pins go back onto the SRAM gate's output, and each macro gets a buffer
# beside its clock pins, which load 50 fF.
set db [ord::get_db]
set sram_gate [$block findInst u_line_buffer.u_sram_gate.u_icg]
set sram_clock [[$sram_gate findITerm GCLK] getNet]
foreach item $sram_pins {
  lassign $item inst pin net_name
  if {$net_name ne [$sram_clock getName]} {
    puts "Error: [$inst getName]/$pin was on $net_name, not on the SRAM gate"
    exit 1
  }
  [$inst findITerm $pin] connect $sram_clock
}
set sram_gate_cell ICGx4_ASAP7_75t_SL
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
$sram_gate swapMaster [$db findMaster $sram_gate_cell]
# Each buffer stands under the first M9 pair beyond its macro's pins (east
# of an MY macro, west of an R0 one), so that its current reaches a stack of
# each net within a few microns.
set buffer_width [um [[$db findMaster $sram_clock_buffer] getWidth]]
set index 0
foreach item $sram_pins {
  lassign $item inst pin
  if {$pin ne "rclk"} { continue }
  lassign [[$inst findITerm rclk] getAvgXY] - x y
  if {[$inst getOrient] eq "R0"} {
    set pair [lindex [lsort -real -decreasing [lmap c $pair_centres {expr {$c < [um $x] ? $c : -1e9}}]] 0]
  } else {
    set pair [lindex [lsort -real [lmap c $pair_centres {expr {$c > [um $x] ? $c : 1e9}}]] 0]
  }
  set loads [get_pins [list [$inst getName]/rclk [$inst getName]/wclk]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads -location [list [expr {$pair - $buffer_width / 2.0}] [um $y]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  incr index
}
puts "SRAM clock buffers: $index, gate $sram_gate_cell"

# CONSTRAINTS AGAIN
read_modes {ss ff}
estimate_parasitics -placement

# SRAM CLOCK TAP
# Hold into the register files needs 50 ps, so they are clocked ahead of
# the registers by a lead, which the read paths gain too. The gate's clock
# pin moves to the net of the gated trunk that comes nearest that lead,
# tried on the six whose arrival, with the gate and buffer behind it,
# promises it.
set sram_clock_lead 40.0
set sram_clock_pins [get_pins -of_objects [get_nets -of_objects [get_pins sram_clock*/Y]] -filter "direction == input"]
proc sram_arrival {corner} {
  mean [lmap pin $::sram_clock_pins {pin_arrival $pin $corner}]
}
# A gate far from its tap would load the trunk with its wire and delay
# every register, so it stands beside the tap's driver.
proc place_beside_driver {inst net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      $inst setLocation [$box xMin] [$box yMax]
      return
    }
  }
}
set gate_clock_pin [get_pins u_line_buffer.u_sram_gate.u_icg/CLK]
set behind_gate [expr {[sram_arrival ss] - [pin_arrival $gate_clock_pin ss]}]
set register_mean [mean [dict values [clock_arrivals clk ss]]]
set target [expr {$register_mean - $sram_clock_lead - $behind_gate}]

set trunk [list [[$root_gate findITerm GCLK] getNet]]
set candidates {}
while {[llength $trunk] > 0} {
  set net [lindex $trunk 0]
  set trunk [lrange $trunk 1 end]
  set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  set arrival [pin_arrival $driver ss]
  if {$arrival ne ""} {
    lappend candidates [list [expr {abs($arrival - $target)}] [$net getName] $arrival]
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} { continue }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend trunk [$out getNet]
      }
    }
  }
}
# A tap whose driver lies far from the stacks costs 2 ps of lead for each
# micron beyond 3, since the gate's current crosses that stretch of rail.
set strap_cost 2.0
set strap_reach 3.0
set gate_clock [$sram_gate findITerm CLK]
set best {}
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
  lassign $candidate - net_name arrival
  place_beside_driver $sram_gate [$block findNet $net_name]
  $gate_clock disconnect
  $gate_clock connect [$block findNet $net_name]
  estimate_parasitics -placement
  set lead [expr {[mean [dict values [clock_arrivals clk ss]]] - [sram_arrival ss]}]
  set gate_box [$sram_gate getBBox]
  set distance [strap_distance [um [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]]]
  set cost [expr {abs($lead - $sram_clock_lead) + $strap_cost * max(0.0, $distance - $strap_reach)}]
  puts [format "SRAM gate on %-28s (%.1f ps at SS): SRAM clocks %.1f ps ahead of the registers, %.1f um from the stacks" \
          $net_name $arrival $lead $distance]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $net_name]
  }
}
set tap [lindex $best 1]
place_beside_driver $sram_gate [$block findNet $tap]
$gate_clock disconnect
$gate_clock connect [$block findNet $tap]
estimate_parasitics -placement
puts [format "SRAM gate on %s; SRAM clocks at %.1f ps SS, %.1f ps FF; register mean %.1f ps SS, %.1f ps FF" \
        $tap [sram_arrival ss] [sram_arrival ff] [mean [dict values [clock_arrivals clk ss]]] \
        [mean [dict values [clock_arrivals clk ff]]]]

# WAKE FLOP
# The ungated wake flop is a port register on a short branch. Delay cells go
# onto its leaf net while it is early at both corners, until it lies within
# the tolerance of the mean arrival.
set wake_pin {wake$_DFF_P_/CLK}
set wake_tolerance 10.0
set wake_delay_cell HB1xp67_ASAP7_75t_SL
unset_dont_use [get_lib_cells */$wake_delay_cell]
set wake_cells 0
for {set step 0} {$step < 8} {incr step} {
  set offsets {}
  foreach corner {ss ff} {
    set arrivals [clock_arrivals clk $corner]
    dict set offsets $corner [expr {[dict get $arrivals $wake_pin] - [mean [dict values $arrivals]]}]
  }
  puts [format "wake flop: %+.1f ps at SS, %+.1f ps at FF from the mean" \
          [dict get $offsets ss] [dict get $offsets ff]]
  if {[tcl::mathfunc::max {*}[dict values $offsets]] > -$wake_tolerance} { break }
  insert_buffer -buffer_cell $wake_delay_cell -load_pins [get_pins $wake_pin] \
    -buffer_name wake_clock_delay -net_name wake_clock
  incr wake_cells
  estimate_parasitics -placement
}
set_dont_use [get_lib_cells */$wake_delay_cell]
puts "wake flop delay cells: $wake_cells"

# REPAIR
# Both modes are timed at both corners, so setup is repaired at SS and hold
# at FF, the scan inputs' shift paths included. Hold gets a margin for what
# routing and extraction move, and may use the delay cells. A delay cell that hold repair puts on a net to several register
# files is too weak for it, so slews are repaired after it.
set hold_margin 10
repair_timing -setup

# REGISTER FILE LAUNCH LEAVES
# The register files need 50 ps of hold and their clock leads the registers
# by less, so the flops that drive their address and data pins are clocked
# later instead, on a delayed leaf of their own for each clock net they sit
# on. One padded flop then stands for the nine register file pins that its
# net reaches. Flops that also reach the register files' gate enable keep
# the clock of the tree and their hold cells.
set rf_hold_target 14.0
set rf_delay_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set rf_data_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(raddr_in|waddr_in|wdata_in)} [[$iterm getMTerm] getName]] &&
        ![tie_driven [$iterm getNet]]} {
      lappend rf_data_pins [sta::db_to_sta_pin $iterm]
    }
  }
}
set enable_flops {}
foreach source [get_fanin -to [get_pins u_line_buffer.u_sram_gate.u_icg/ENA] -startpoints_only -flat] {
  if {![sta::Pin_is_top_level_port $source]} {
    dict set enable_flops [get_full_name [get_cells -of_objects $source]] 1
  }
}
set rf_groups {}
foreach source [get_fanin -to $rf_data_pins -startpoints_only -flat] {
  if {[sta::Pin_is_top_level_port $source]} { continue }
  set cell [get_cells -of_objects $source]
  set name [get_full_name $cell]
  if {[dict exists $enable_flops $name]} { continue }
  set clock_iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_iterm eq "NULL"} { continue }
  dict lappend rf_groups [[$clock_iterm getNet] getName] [sta::db_to_sta_pin $clock_iterm]
}
set rf_groups [dict map {net pins} $rf_groups {lsort -unique $pins}]

proc rf_slack {clock_pins side} {
  set paths [find_timing_paths -from $clock_pins -to $::rf_data_pins -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Hold slack into the group's own data and scan inputs, which the delay
# takes away
proc input_hold_slack {clock_pins} {
  set inputs {}
  foreach pin $clock_pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    lappend inputs {*}[get_pins -quiet [list $cell/D $cell/SI]]
  }
  set paths [find_timing_paths -to $inputs -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# A buffer drives the leaf, and delay cells go in ahead of it, each chosen
# from the shortfall left by the delays at FF on a light load. The delay is
# capped by the hold slack at the flops' own inputs, since padding moved
# from the register files to those inputs saves nothing: where that leaves
# less than a delay cell, the register files keep their hold cells.
set rf_leaf_buffer BUFx4_ASAP7_75t_SL
set rf_delays {9.0 14.0 19.0 26.0}
set rf_cells 0
set rf_index 0
dict for {net pins} $rf_groups {
  set hold [rf_slack $pins min]
  set setup [rf_slack $pins max]
  set spare [input_hold_slack $pins]
  puts [format "register file launch: %d flops on %s, hold %.1f ps at FF, setup %.1f ps at SS, %.1f ps of hold at their inputs" \
          [llength $pins] $net $hold $setup $spare]
  if {$hold eq "" || $hold >= $rf_hold_target || $spare eq ""} { continue }
  set budget [expr {min($rf_hold_target - $hold, $spare - $rf_hold_target)}]
  if {$budget < [lindex $rf_delays 0]} { continue }
  insert_buffer -buffer_cell $rf_leaf_buffer -load_pins $pins -buffer_name rf_launch_leaf_$rf_index \
    -net_name rf_launch_clock_$rf_index
  set leaf_driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set leaf_input [get_pins -of_objects [get_cells -of_objects $leaf_driver] -filter "direction == input"]
  incr rf_cells
  estimate_parasitics -placement
  set added [expr {[rf_slack $pins min] - $hold}]
  for {set step 0} {$step < 6} {incr step} {
    set size 0
    foreach delay $rf_delays candidate {1 2 3 4} {
      if {$added + $delay <= $budget} {
        set size $candidate
      }
    }
    if {$size == 0} { break }
    set cell [lindex $rf_delay_cells [expr {$size - 1}]]
    unset_dont_use [get_lib_cells */$cell]
    insert_buffer -buffer_cell $cell -load_pins $leaf_input -buffer_name rf_launch_delay_${rf_index}_$step \
      -net_name rf_launch_delayed_${rf_index}_$step
    set_dont_use [get_lib_cells */$cell]
    incr rf_cells
    estimate_parasitics -placement
    set added [expr {[rf_slack $pins min] - $hold}]
  }
  puts [format "  leaf delay %.1f ps at FF: hold %.1f ps at FF, setup %.1f ps at SS, %.1f ps at the inputs" \
          $added [rf_slack $pins min] [rf_slack $pins max] [input_hold_slack $pins]]
  incr rf_index
}
puts "register file launch leaves: $rf_index, delay cells $rf_cells"

unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*xp67*]
repair_design
free_stray_buffers
legalize

# REPORTS
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_clock_arrivals {ss ff} 30.0
save_stage 8_cts 1
