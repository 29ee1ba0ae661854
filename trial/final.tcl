source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
source $plan_file

# DESIGN
# Both corners of the buffers and of the block's models, for the clock report
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $handoff_dir/${block_cell}_func_[string tolower $tag].lib
}
read_db $trial_dir/4_route.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# OUTPUTS
write_verilog $trial_dir/$design.v
write_def $trial_dir/$design.def
write_db $trial_dir/$design.odb

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $trial_dir/$design.spef
read_spef $trial_dir/$design.spef

# CLOCKS
# Arrivals at the instances' clock pins from the top's ports, early and late,
# without the blocks' own insertion, which the models add alike at each pin.
# Only latencies are read, so the periods do not matter.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
foreach pipe $pipes {
  create_clock -name ${pipe}_clk -period 10000 [get_ports ${pipe}_clk]
}
set_propagated_clock [all_clocks]
file delete $trial_dir/clock.txt
foreach corner {ss ff} {
  foreach clock [concat cfg_clk [lmap pipe $pipes {string cat $pipe _clk}]] {
    report_clock_latency -clock $clock -corner $corner -digits 1 >> $trial_dir/clock.txt
  }
  report_clock_skew -clock cfg_clk -corner $corner -digits 1 >> $trial_dir/clock.txt
}
puts [exec cat $trial_dir/clock.txt]

# RECORD
lassign $die die_width die_height
set record [open $trial_dir/layout.txt w]
puts $record [format "die %.3f x %.3f um (%.0f um2), abstract %s" $die_width $die_height \
                [expr {$die_width * $die_height}] $block_lef]
set size_text [lmap name $plan_sizes {format "%s %.3f um" [string map {_ " " channel channels} $name] [set $name]}]
puts $record [join $size_text ", "]
foreach pipe $pipes {
  set inst [$block findInst $pipe]
  lassign [$inst getLocation] x y
  puts $record [format "%s origin %.3f %.3f %s" $pipe [um $x] [um $y] [$inst getOrient]]
}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  dict incr counts [expr {[$master getType] eq "CORE_WELLTAP" ? "taps" : ([$master isFiller] ? "fill" : "buffers")}]
}
puts $record "cells: [dict get $counts buffers] buffers, [dict get $counts taps] taps, [dict get $counts fill] fill"
close $record
puts [exec cat $trial_dir/layout.txt]
save_stage final 0
