source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
set stage_start [clock milliseconds]

# DESIGN
load_corners 9_route
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

# TIMING OF THE ROUTED DESIGN
# The routed stage's own extraction is read, since extracting here would
# drop the router's patches from the database that this stage writes.
read_spef $flow_dir/9_route.spef
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
with_output_to_variable slews {report_check_types -max_slew -max_capacitance -violators}
set limit_violations [regexp -all {VIOLATED} $slews]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
        $setup_slack $hold_slack $limit_violations]

# Hold is mended up to a target, not just to zero. The fast corner is
# extracted with the platform's one RC model, not a minimum one, and
# sign-off's hold at FF read 1 to 1.5 ps under this stage's on the 1.3
# trials, so the target stands 2 ps above the +10 ps that is aimed at.
set hold_target 12
set hold_margin 13
if {$setup_slack >= 0 && $hold_slack >= $hold_target && $limit_violations == 0} {
  puts "nothing to mend"
  save_stage 10_eco 1
  exit 0
}

# EDITS
# Cells that stand keep their places: only new and resized cells move in
# the legalization, and each net whose pins changed or moved loses its
# wires before the incremental route.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*xp67*]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
free_stray_buffers
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]}]
  if {![dict exists $changed $name] && !$moved} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE
set route_drc_file $flow_dir/10_eco_drc.rpt
detailed_route -output_drc $route_drc_file -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_time_limit 3600
set violations [route_violations $route_drc_file]
puts "router violations: $violations"
without_partial_blockages {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
}
global_connect
save_stage 10_eco 1
if {$violations > 0} {
  puts "Error: $violations router violations remain"
  exit 1
}

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $flow_dir/10_eco.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals {ss ff} 30.0
