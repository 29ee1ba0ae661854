# CORNERS
# From the clock tree on, setup is repaired at SS and hold at FF in one
# session, with the register file's typical view at both.
set corner_libs {}
foreach {corner tag} {ss SS ff FF} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach family {AO OA SIMPLE INVBUF SEQ} {
      lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2201*.lib* \
                         $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2111*.lib*]
    }
  }
  dict set corner_libs $corner $libs
}
set clock_wire_layer M5
set rcx_rules $platform_dir/rcx_patterns.rules

proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::macro_lib
  }
}

# MODES
# Behind the tree both modes are timed, so that repair also sees the shift
# paths (the scan inputs are bounded without a hold check in functional
# mode). Each SDC places its port budgets at the mean clock arrival once the
# tree stands, so both are read with ::clock_tree_built set.
set shift_sdc_file [env_or SHIFT_SDC constraints/lionfish_cac_shift.sdc]

proc read_modes {corners} {
  set ::clock_tree_built 1
  strict_queries
  foreach {mode file} [list func $::sdc_file shift $::shift_sdc_file] {
    if {[catch {read_sdc -mode $mode $file} message]} {
      puts "Error: $message"
      exit 1
    }
  }
  relaxed_queries
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [concat [dict get $::corner_libs $corner] $::macro_lib]
  }
  set_mode func
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc load_corners {name {corners {ss ff}}} {
  puts "loading $::flow_dir/$name.odb at [join $corners {, }] in func and shift"
  read_corner_libraries $corners
  read_db $::flow_dir/$name.odb
  read_modes $corners
}

proc has_routing {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc update_parasitics {} {
  if {[has_routing]} {
    extract_parasitics -ext_model_file $::rcx_rules -for_timing
  } else {
    estimate_parasitics -placement
  }
}

# CLOCK ARRIVALS
# The active edge at each register clock pin of a clock, midway between
# early and late as sign-off takes it, in ps. Clock gates and macros are no
# sinks of the tree and are left out.
proc pin_arrival {pin corner {clock clk}} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { continue }
    if {[string match ICG* [get_property $cell ref_name]]} { continue }
    set arrival [pin_arrival $pin $corner $clock]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers on port paths: those that an input reaches and those that start
# a path to an output. Clock ports, the scan enable and the asynchronous
# resets are left out, and scan heads and tails count in every mode.
proc port_register_pins {} {
  set skipped [concat $::async_inputs scan_en]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs all] {
    if {[get_property $pin is_port]} { continue }
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} { continue }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      dict set pins [get_full_name $clock_pin] input
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs all] {
    if {[get_property $pin is_port]} { continue }
    dict set pins [get_full_name $pin] output
  }
  return $pins
}

# Arrivals at SS and FF against the mean of their clock. Returns the worst
# distance of a port register from its mean, in ps.
set clock_report_verbose 0
proc report_clock_arrivals {{corners {ss ff}} {pin_limit 30.0}} {
  set ports [port_register_pins]
  set worst 0.0
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set arrivals [clock_arrivals $name $corner]
      if {[dict size $arrivals] == 0} { continue }
      set values [dict values $arrivals]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set average [mean $values]
      puts [format "clock %-8s %s: %5d registers, insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" \
              $name $corner [dict size $arrivals] $low $average $high [expr {$high - $low}]]
      set over 0
      set count 0
      foreach pin [lsort [dict keys $ports]] {
        if {![dict exists $arrivals $pin]} { continue }
        incr count
        set offset [expr {[dict get $arrivals $pin] - $average}]
        set worst [expr {max($worst, abs($offset))}]
        set flag ""
        if {abs($offset) > $pin_limit} {
          set flag " OVER"
          incr over
        }
        if {$flag ne "" || [string match wake* $pin] || $::clock_report_verbose} {
          puts [format "  port register %-48s %-6s %6.1f ps, %+6.1f ps from the mean%s" $pin \
                  [dict get $ports $pin] [dict get $arrivals $pin] $offset $flag]
        }
      }
      puts [format "  %d port registers, %d more than %.0f ps from the mean" $count $over $pin_limit]
    }
  }
  return $worst
}

# ROUTING
# The router's report holds one entry for each violation left.
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file r]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
  close $stream
  return $count
}

# Nets or cells that the router's report names in its violations
proc violation_sources {file kind} {
  set block [ord::get_db_block]
  set stream [open $file r]
  set found {}
  foreach {- name} [regexp -all -inline -line "^\\s*srcs:.*?$kind:(\\S+)" [read $stream]] {
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
      if {$object ne "NULL"} {
        dict set found [$object getName] $object
        break
      }
    }
  }
  close $stream
  return [dict values $found]
}

proc violation_nets {file} {
  return [violation_sources $file net]
}

# SLACK
proc worst_slack_ps {side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# PARTIAL BLOCKAGES
# As for legalization, the window's partial blockage is lifted for the
# placement check and for fill, and then put back: check_placement takes it
# for a full one, and filler_placement would leave the window's rows open.
proc without_partial_blockages {body} {
  set block [ord::get_db_block]
  set partial {}
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100 && ![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
      odb::dbBlockage_destroy $blockage
    }
  }
  uplevel 1 $body
  foreach item $partial {
    lassign $item x0 y0 x1 y1 density
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setMaxDensity $density
  }
}

# STRAY BUFFERS
# Repair places its buffers and inverters where the timing wants them, and
# may give them the group of a cell they serve. Legalization would drag such a
# cell back into that region, up to 150 um, so a buffer or inverter that
# stands outside its region leaves the group before each legalization.
proc free_stray_buffers {} {
  set block [ord::get_db_block]
  set freed 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] {
      if {[$inst isFixed] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
      set bbox [$inst getBBox]
      set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {$cx < [$box xMin] || $cx > [$box xMax] || $cy < [$box yMin] || $cy > [$box yMax]} {
        $group removeInst $inst
        incr freed
      }
    }
  }
  puts "buffers freed from their regions: $freed"
}

# POWER RECOVERY
# A cell with setup slack first moves to a slower threshold of its size,
# whose internal power is lower, and then down its family's sizes, while
# the paths through it keep the margin. Cells with the most slack go first.
# Clock, hold, spare and held cells stay as they are.
proc slower_cells {} {
  set sizes {}
  set width {}
  foreach lib_cell [get_lib_cells -quiet *] {
    set name [get_name $lib_cell]
    if {![regexp {^([A-Z0-9a-z]+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name - family size vt]} { continue }
    if {[regexp {^(DFF|DHL|DLL|ICG|HB|TAP|FILL|DECAP|TIE|CKINV)} $family]} { continue }
    if {[get_property $lib_cell dont_use] || [dict exists $width $name]} { continue }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { continue }
    dict set width $name [$master getWidth]
    dict set sizes ${family}_$vt $name [$master getWidth]
  }
  set next {}
  dict for {name -} $width {
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name - base vt
    set options {}
    foreach slower [dict get {SL {L R} L {R} R {}} $vt] {
      if {[dict exists $width ${base}_ASAP7_75t_$slower]} {
        lappend options ${base}_ASAP7_75t_$slower
      }
    }
    regexp {^([A-Z0-9a-z]+?)x} $base - family
    set smaller ""
    dict for {other other_width} [dict get $sizes ${family}_$vt] {
      if {$other_width < [dict get $width $name] &&
          ($smaller eq "" || $other_width > [dict get $width $smaller])} {
        set smaller $other
      }
    }
    if {$smaller ne ""} {
      lappend options $smaller
    }
    if {[llength $options] > 0} {
      dict set next $name $options
    }
  }
  return $next
}

# Cells are changed in batches, most slack first, and each change that
# leaves a path through the cell under the margin is taken back. A cell that
# keeps its change tries its next option in the following pass.
proc recover_power {margin {pattern *} {batch 1000}} {
  set next [slower_cells]
  set active {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master] || ![dict exists $next $master]} { continue }
    if {[$inst isDoNotTouch] || [$inst isFixed]} { continue }
    if {[regexp {^(hold|spare|clkbuf|clkload|sram_clock|wake_clock|rf_launch)} [$inst getName]]} { continue }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      if {[$iterm isOutputSignal] || [string match SDF* $master]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
    if {[llength $pins] == 0} { continue }
    set slack [worst_pin_slack $pins]
    if {$slack eq "" || $slack < $margin + 2.0} { continue }
    lappend active [list $slack $inst $pins 0]
  }
  set candidates [llength $active]
  set steps 0
  for {set pass 0} {$pass < 8 && [llength $active] > 0} {incr pass} {
    set active [lsort -real -decreasing -index 0 $active]
    set later {}
    for {set first 0} {$first < [llength $active]} {incr first $batch} {
      set changed {}
      foreach item [lrange $active $first [expr {$first + $batch - 1}]] {
        lassign $item slack inst pins option
        set master [[$inst getMaster] getName]
        set options [expr {[dict exists $next $master] ? [dict get $next $master] : {}}]
        if {$option >= [llength $options]} { continue }
        replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */[lindex $options $option]] 0]
        lappend changed [list $inst $pins $option $master]
      }
      foreach item $changed {
        lassign $item inst pins option master
        set slack [worst_pin_slack $pins]
        if {$slack eq "" || $slack < $margin} {
          replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$master] 0]
          lappend later [list 0.0 $inst $pins [expr {$option + 1}]]
        } else {
          incr steps
          lappend later [list $slack $inst $pins 0]
        }
      }
    }
    set active $later
  }
  return [list $candidates $steps]
}

proc worst_pin_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
