source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
set stage_start [clock milliseconds]

# DESIGN
load_corners 10_eco
set block [ord::get_db_block]

# BLOCKAGES
# The window's partial blockage served placement only. Sign-off's placement
# check takes it for a full one, so it is removed for good.
set removed 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "partial blockages removed: $removed"

# The M5 strips over the register files' pin edges served the router alone.
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    incr obstructions
  }
}
puts "routing obstructions removed: $obstructions"
check_placement -verbose

# FINAL DATABASE
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
save_stage 11_final

# GDS AND PICTURE
# The register file has no layout, so its cell stays empty in the GDS.
set script_dir [file dirname [info script]]
exec python3 $script_dir/merge_gds.py $flow_dir/final.def $flow_dir/final.gds >@ stdout 2>@ stderr
exec env DEF=$flow_dir/final.def IMAGE=$flow_dir/final.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $script_dir/save_image.tcl >@ stdout 2>@ stderr

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals {ss ff} 30.0

set counts {cells 0 taps 0 fill 0 macros 0}
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    set fixed_area [expr {$fixed_area + [master_area $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set fixed_area [expr {$fixed_area + [master_area $master]}]
  } elseif {[$master isFiller]} {
    dict incr counts fill
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
puts [format "final: %d cells (%.1f um2) without taps and fill, %d taps, %d fill, %d macros" \
        [dict get $counts cells] $cell_area [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
puts [format "utilization %.1f%% of %.0f um2 (cells, taps and macros)" \
        [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] $core_area]
