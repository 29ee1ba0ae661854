source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set stage_start [clock milliseconds]
set start_dir [env_or START_DIR build/flow]
set map_script [env_or ECO_MAP ""]
if {$map_script eq "" || ![file exists $map_script]} {
  puts "Error: no mapping script '$map_script'"
  exit 1
}

# DESIGN
# The released final database, after hold repair, fill and the final stage.
# It is read and never written.
puts "loading $start_dir/11_final.odb at ss, ff in func and shift"
read_corner_libraries {ss ff}
read_db $start_dir/11_final.odb
read_modes {ss ff}
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set free_before 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [eco_is_free $inst]} {
    incr free_before
  }
}
puts "start: [dict size $before] instances, $free_before free spares"

# MAPPING
# The change is wired onto spare cells by the ECO's own script, inside an
# incremental global route that notes every net it touches. The script sees
# timing from placement estimates, since extraction here would drop the
# router's patches from the database that this stage writes.
estimate_parasitics -placement
global_route -start_incremental
puts "mapping $map_script"
source $map_script

# HOLD
# Each register pin on a touched net is timed with placement estimates, and
# a short path goes behind spare buffers until it has the margin that the
# hold stage of the flow keeps. Nothing else is repaired: slack or slew that
# misses stops the stage.
set hold_target 10
set hold_rounds 3

set hold_buffers 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach {name item} [eco_endpoints] {
    set setup [eco_pin_slack $item max]
    set hold [eco_pin_slack $item min]
    if {$setup eq "" && $hold eq ""} { continue }
    puts [format "endpoint %-56s setup %s ps, hold %s ps" $name {*}[eco_ps $setup $hold]]
    if {$hold ne "" && $hold < $hold_target} {
      lappend short $item
    }
  }
  if {[llength $short] == 0} { break }
  if {$round == $hold_rounds} {
    puts "Error: [llength $short] endpoints still short of $hold_target ps of hold"
    exit 1
  }
  foreach item $short {
    lassign $item inst pin
    eco_buffer_load $inst $pin {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} eco_hold_$hold_buffers
    incr hold_buffers
  }
}
puts "hold: $hold_buffers spare buffers put in"
eco_report_rewired

# METAL ONLY
# No cell may be added, removed, resized or moved.
set changed 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    puts "[plain_name $inst] was added, resized or moved"
    incr changed
  }
}
foreach name [dict keys $before] {
  if {![dict exists $present $name]} {
    puts "$name was removed"
    incr changed
  }
}
puts "cells added, removed, resized or moved: $changed"
if {$changed != 0} {
  puts "Error: the mapping changed cells"
  exit 1
}

# ROUTE
# Each touched net loses its wires and is routed again. Tie nets of the
# clusters lose loads and are routed again too.
set rerouted 0
foreach net [dict values $eco_touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: [llength $eco_rewired] pins rewired, [dict size $eco_claimed] spares taken, $rerouted nets routed again"
global_route -end_incremental

set route_drc_file $flow_dir/eco_drc.rpt
detailed_route -output_drc $route_drc_file -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_time_limit 3600
set violations [route_violations $route_drc_file]
puts "router violations: $violations"
set antennas [check_antennas -report_file $flow_dir/eco_antenna.rpt]
puts "antenna violations: $antennas"

# FINAL DATABASE
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
save_stage final
exec python3 [file dirname [info script]]/merge_gds.py $flow_dir/final.def $flow_dir/final.gds >@ stdout 2>@ stderr
if {$violations > 0 || $antennas > 0} {
  puts "Error: $violations router violations and $antennas antenna violations remain"
  exit 1
}

# REPORTS
# Extraction follows the save, since it drops the router's patches.
extract_parasitics -ext_model_file $rcx_rules -for_timing
set missed {}
foreach {name item} [eco_endpoints] {
  set setup [eco_pin_slack $item max]
  set hold [eco_pin_slack $item min]
  if {$setup eq "" && $hold eq ""} { continue }
  puts [format "routed endpoint %-56s setup %s ps, hold %s ps" $name {*}[eco_ps $setup $hold]]
  if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
    lappend missed $name
  }
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
with_output_to_variable slews {report_check_types -max_slew -max_capacitance -violators}
set limit_violations [regexp -all {VIOLATED} $slews]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations, %d endpoints of the change miss" \
        $setup_slack $hold_slack $limit_violations [llength $missed]]
if {$setup_slack < 0 || $hold_slack < 0 || $limit_violations > 0 || [llength $missed] > 0} {
  puts "Error: the ECO leaves timing or slew misses"
  exit 1
}
