proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_liberty $::macro_lib
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
}

# A constraint that matches nothing stops the flow: each object query of the
# SDC fails on an empty result instead of warning.
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::unchecked_$command] ne ""} {
      continue
    }
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
      set objects [uplevel 1 [list ::unchecked_@COMMAND@ {*}$args]]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        error "@COMMAND@ $args matches nothing"
      }
      return $objects
    }]
  }
}

proc relaxed_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::unchecked_$command] eq ""} {
      continue
    }
    rename ::$command {}
    rename ::unchecked_$command ::$command
  }
}

proc read_constraints {} {
  strict_queries
  if {[catch {read_sdc $::sdc_file} message]} {
    puts "Error: $message"
    exit 1
  }
  relaxed_queries
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc load_stage {name} {
  puts "loading $::flow_dir/$name.odb"
  read_libraries
  read_db $::flow_dir/$name.odb
  read_constraints
}

proc save_stage {name {with_def 0}} {
  write_db $::flow_dir/$name.odb
  if {$with_def} {
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
  }
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "stage %s runtime %.1f s" $name $seconds]
  set log [open $::flow_dir/runtime.txt a]
  puts $log [format "%s %.1f" $name $seconds]
  close $log
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# A net that a tie cell drives: its driver's cell has no signal input.
proc tie_driven {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        return 0
      }
    }
    return 1
  }
  return 0
}

proc name_unit {name} {
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  if {[regexp {^([^./]+)[./]} $name -> prefix]} {
    return "other"
  }
  return ""
}

proc is_stop_inst {inst registers} {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $registers [$inst getName]]} {
    return 1
  }
  return [string match "ICG*" [$master getName]]
}

# Flat synthesis drops hierarchy from gate names, so each unnamed gate takes
# the unit of the nearest named register that it feeds, then of the nearest
# named driver. Units without a region are labelled "other" and spread as
# well, so their gates are not drawn into a region. Global nets are skipped
# so resets and enables spread nothing.
proc label_units {} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set labels {}
  set queue {}
  foreach inst [$block getInsts] {
    set unit [name_unit [plain_name $inst]]
    if {$unit ne ""} {
      dict set labels [$inst getName] $unit
      lappend queue $inst
    }
  }
  puts "units: [dict size $labels] instances named"

  foreach direction {backward forward} {
    set frontier $queue
    while {[llength $frontier] > 0} {
      set next {}
      foreach inst $frontier {
        set unit [dict get $labels [$inst getName]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ne "SIGNAL"} { continue }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
          if {$direction eq "backward" && ![$iterm isInputSignal]} { continue }
          if {$direction eq "forward" && ![$iterm isOutputSignal]} { continue }
          set terms [$net getITerms]
          if {[llength $terms] > 48} { continue }
          foreach other $terms {
            set neighbour [$other getInst]
            if {$direction eq "backward" && ![$other isOutputSignal]} { continue }
            if {$direction eq "forward" && ![$other isInputSignal]} { continue }
            if {[dict exists $labels [$neighbour getName]]} { continue }
            if {[is_stop_inst $neighbour $registers]} { continue }
            dict set labels [$neighbour getName] $unit
            lappend next $neighbour
          }
        }
      }
      set frontier $next
      set queue [concat $queue $next]
    }
    puts "units: [dict size $labels] instances after $direction pass"
  }
  return $labels
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc region_report {} {
  set block [ord::get_db_block]
  puts [format "%-9s %-30s %8s %7s %9s %7s %9s %7s %6s" region box_um area_um2 members \
          member_um2 planned inside_um2 density outside]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set box [lindex [$region getBoundaries] 0]
    set area [box_area $box]
    set member_area 0.0
    set members 0
    set outside 0
    foreach inst [$group getInsts] {
      incr members
      set member_area [expr {$member_area + [master_area [$inst getMaster]]}]
      if {[$inst isPlaced]} {
        set location [[$inst getBBox] getBox]
        set cx [expr {([$location xMin] + [$location xMax]) / 2}]
        set cy [expr {([$location yMin] + [$location yMax]) / 2}]
        if {$cx < [$box xMin] || $cx > [$box xMax] || $cy < [$box yMin] || $cy > [$box yMax]} {
          incr outside
        }
      }
    }
    set inside_area 0.0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
      set location [[$inst getBBox] getBox]
      set cx [expr {([$location xMin] + [$location xMax]) / 2}]
      set cy [expr {([$location yMin] + [$location yMax]) / 2}]
      if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
        set inside_area [expr {$inside_area + [master_area [$inst getMaster]]}]
      }
    }
    set corners [format "%.1f %.1f %.1f %.1f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    puts [format "%-9s %-30s %8.0f %7d %9.0f %6.1f%% %9.0f %6.1f%% %6d" [$group getName] $corners \
            $area $members $member_area [expr {100.0 * $member_area / $area}] \
            $inside_area [expr {100.0 * $inside_area / $area}] $outside]
  }
}

# Sums the router's overflow markers by the region that holds their centre,
# and else by the SRAM array's box with its halo, channels included.
proc report_overflow {file} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set array {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {$array eq ""} {
      set array $edges
    }
    set array [list [expr {min([lindex $array 0], [lindex $edges 0])}] [expr {min([lindex $array 1], [lindex $edges 1])}] \
                 [expr {max([lindex $array 2], [lindex $edges 2])}] [expr {max([lindex $array 3], [lindex $edges 3])}]]
  }
  if {$array ne ""} {
    lassign $array ax0 ay0 ax1 ay1
    set halo $::macro_halo
    lappend boxes [list array [expr {$ax0 - $halo}] [expr {$ay0 - $halo}] [expr {$ax1 + $halo}] [expr {$ay1 + $halo}]]
  }
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set totals {all {0 0}}
  foreach {- overflow x0 y0 x1 y1} [regexp -all -inline \
      {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set where outside
    foreach box $boxes {
      lassign $box name bx0 by0 bx1 by1
      if {$cx >= $bx0 && $cx <= $bx1 && $cy >= $by0 && $cy <= $by1} {
        set where $name
        break
      }
    }
    foreach key [list all $where] {
      lassign [expr {[dict exists $totals $key] ? [dict get $totals $key] : {0 0}}] edges tracks
      dict set totals $key [list [incr edges] [incr tracks $overflow]]
    }
  }
  foreach {key value} $totals {
    puts [format "overflow %-9s %5d gcell edges, %5d tracks" $key {*}$value]
  }
}

proc place_pins_on_edges {} {
  set plan [env_or PLAN_PINS ""]
  if {$plan ne ""} {
    place_pins_as $plan
    return
  }
  set block [ord::get_db_block]
  set sides {west left east right north top south bottom}
  foreach {edge layer patterns} $::pin_plan {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} { continue }
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    # Pins of the edges that pins_below_macros names stay below the lowest
    # macro's halo, where rows reach the edge for their port buffers.
    set span *
    if {[info exists ::pins_below_macros] && $edge in $::pins_below_macros} {
      set lowest [[$block getDieArea] yMax]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
        }
      }
      set span [format %.3f-%.3f [um [[$block getCoreArea] yMin]] [expr {[um $lowest] - $::macro_halo}]]
    }
    puts "pins $edge $layer: [llength $names] in $span"
    set_io_pin_constraint -pin_names $names -region [dict get $sides $edge]:$span
  }
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# A grade that keeps the default grade's pins copies each signal pin's layer,
# shape and location from that grade's placed DEF, which PLAN_PINS names.
proc place_pins_as {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set text [read [open $def_file r]]
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $def_units != [$block getDefUnits]} {
    puts "Error: $def_file has other distance units than the database"
    exit 1
  }
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE (?:SIGNAL|CLOCK)\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set plan {}
  foreach {- name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $text] {
    dict set plan [string map {\\ {}} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} { continue }
    set name [$bterm getName]
    if {![dict exists $plan $name]} {
      puts "Error: $def_file places no pin $name"
      exit 1
    }
    lassign [dict get $plan $name] layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr placed
  }
  puts "pins: $placed placed as in $def_file"
}

# Cells that repair or scan added after the floorplan belong to no group, and
# the legalizer would push them out of every region. Each joins the group of
# the region that holds it before legalization.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    lappend boxes [list $group [lindex [$region getBoundaries] 0]]
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach item $boxes {
      lassign $item group region_box
      if {$cx >= [$region_box xMin] && $cx < [$region_box xMax] && $cy >= [$region_box yMin] && $cy < [$region_box yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "cells that joined a region: $adopted"
}

# The legalizer and check_placement take a partial blockage for a full one,
# so each is lifted for the legalization and its check and then put back as
# it was, for global placement and the DEF.
proc legalize {args} {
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
  adopt_new_cells
  detailed_placement {*}$args
  check_placement -verbose
  foreach item $partial {
    lassign $item x0 y0 x1 y1 density
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setMaxDensity $density
  }
}

# M9 STRAPS
# A cell's drop follows its distance along the rails to the stacks under the
# M9 straps, one of each net.
proc strap_centres {net_name} {
  set block [ord::get_db_block]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [lsort -real -unique $centres]
}

proc strap_distance {x} {
  set worst 0.0
  foreach net_name {VDD VSS} {
    set nearest [tcl::mathfunc::min {*}[lmap c [strap_centres $net_name] {expr {abs($c - $x)}}]]
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}
