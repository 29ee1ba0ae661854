proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::block_lef
}

# The slow corner of the buffers and the block's slow model
proc read_timing {} {
  foreach lib [glob $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
  read_liberty $::handoff_dir/${::block_cell}_func_ss.lib
}

proc load_stage {name} {
  puts "loading $::trial_dir/$name.odb"
  read_timing
  read_db $::trial_dir/$name.odb
}

proc save_stage {name {with_files 1}} {
  if {$with_files} {
    write_db $::trial_dir/$name.odb
    write_def $::trial_dir/$name.def
  }
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "stage %s runtime %.1f s" $name $seconds]
  set log [open $::trial_dir/runtime.txt a]
  puts $log [format "%s %.1f" $name $seconds]
  close $log
}

# The platform gives M8, M9 and Pad no resistance, and the grid check needs
# one. M8 and M9 take the extraction rules' values, and Pad, which the rules
# leave at zero, takes M9's. Returns 1 if either net fails.
proc check_supply {tag args} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_layer_rc -layer Pad -resistance 8.9e-3 -capacitance 1.5e-1
  set failed 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args -error_file $::trial_dir/${tag}_$net.rpt} result]} {
      puts "Error: $net: $result"
      set failed 1
    }
  }
  return $failed
}
