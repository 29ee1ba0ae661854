# SPARE CELLS
# Clusters of spare gates and flops for metal-only fixes, placed and fixed
# before global placement so that every rebuild has them in the same places.
set block [ord::get_db_block]
set db [ord::get_db]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "Error: no master $name for the spares"
    exit 1
  }
  return $master
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  return ""
}

# COUNT
# The share is taken of the cells expected at the end of the flow: the
# netlist grown by scan, repair, the clock tree and hold buffers as in the
# last full build.
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { continue }
  incr cell_count
}
set cluster_masters {}
foreach name $spare_cluster {
  lappend cluster_masters [spare_master $name$spare_suffix]
}
set tie_high [spare_master $spare_tie_high]
set tie_low [spare_master $spare_tie_low]
set cluster_size [expr {[llength $cluster_masters] + 2}]
set cluster_total [expr {int(round($spare_share * $cell_count * $spare_cell_growth / $cluster_size))}]
puts [format "spares: %d clusters of %d cells for %d netlist cells (%.2f%% of %.0f expected)" \
        $cluster_total $cluster_size $cell_count \
        [expr {100.0 * $cluster_total * $cluster_size / ($cell_count * $spare_cell_growth)}] \
        [expr {$cell_count * $spare_cell_growth}]]

# SHARE BY REGION
# Each region gets clusters in proportion to its cells, so the grid is
# closest where the logic is densest.
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} { continue }
  set members [llength [$group getInsts]]
  lappend regions [list [$group getName] [lindex [$region getBoundaries] 0] $members]
}

# The usable part of a region stays clear of the pin shapes on every edge. Each
# region with room gets one cluster at least, and the largest share gives
# way to keep the total.
set die [$block getDieArea]
set inner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lset inner 0 [expr {max([lindex $inner 0], [$box xMax])}] }
      if {[$box yMin] <= [$die yMin]} { lset inner 1 [expr {max([lindex $inner 1], [$box yMax])}] }
      if {[$box xMax] >= [$die xMax]} { lset inner 2 [expr {min([lindex $inner 2], [$box xMin])}] }
      if {[$box yMax] >= [$die yMax]} { lset inner 3 [expr {min([lindex $inner 3], [$box yMin])}] }
    }
  }
}
set keepout [dbu $spare_pin_keepout]
set span [dbu $spare_cluster_span]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set usable {}
set member_total 0
foreach item $regions {
  lassign $item name box members
  set x0 [expr {max([$box xMin], [lindex $inner 0] + $keepout)}]
  set y0 [expr {max([$box yMin], [lindex $inner 1] + $keepout)}]
  set x1 [expr {min([$box xMax], [lindex $inner 2] - $keepout) - $span}]
  set y1 [expr {min([$box yMax], [lindex $inner 3] - $keepout) - 2 * $row_height}]
  if {$x1 < $x0 || $y1 < $y0} {
    puts "spares: region $name lies in the pin keep-out and gets no cluster"
    continue
  }
  lappend usable [list $name [list $x0 $y0 $x1 $y1] $members]
  incr member_total $members
}
set shares {}
set given 0
foreach item [lsort -integer -decreasing -index 2 $usable] {
  lassign $item name box members
  set count [expr {max(1, int(round($cluster_total * double($members) / $member_total)))}]
  lappend shares [list $name $box $count]
  incr given $count
}
lset shares 0 2 [expr {[lindex $shares 0 2] + $cluster_total - $given}]

# ROWS
# Free stretches of each row, with taps and macros cut out. Rows beside a
# macro already stop at its halo.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc row_at {y} {
  if {![dict exists $::rows $y]} { return {} }
  return [dict get $::rows $y]
}

# First free x at or after x in the row at y for a cell of the given width,
# within max_x, or -1.
proc free_x {y x width max_x} {
  set x [expr {int(ceil(double($x) / $::site_width)) * $::site_width}]
  set blocked {}
  if {[dict exists $::taken $y]} {
    set blocked [dict get $::taken $y]
  }
  while {$x + $width <= $max_x} {
    set inside 0
    foreach stretch [row_at $y] {
      lassign $stretch x0 x1
      if {$x >= $x0 && $x + $width <= $x1} {
        set inside 1
      }
    }
    set clash ""
    foreach interval $blocked {
      lassign $interval b0 b1
      if {$x < $b1 && $b0 < $x + $width} {
        set clash $b1
        break
      }
    }
    if {$inside && $clash eq ""} {
      return $x
    }
    if {$clash ne ""} {
      set x [expr {int(ceil(double($clash) / $::site_width)) * $::site_width}]
    } else {
      incr x $::site_width
    }
  }
  return -1
}

proc row_orient {y x} {
  foreach stretch [row_at $y] {
    lassign $stretch x0 x1 orient
    if {$x >= $x0 && $x < $x1} {
      return $orient
    }
  }
  return R0
}

# Puts a cluster's cells into two rows from (x, y) on, each cell in the row
# with less width used so far. Returns the placements, or {} where the two
# rows have no room within the cluster's span.
proc fit_cluster {masters x y span} {
  set placements {}
  set cursor [list $x $x]
  set saved $::taken
  foreach master $masters {
    set width [$master getWidth]
    set row [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
    set row_y [expr {$y + $row * $::row_height}]
    set at [free_x $row_y [lindex $cursor $row] $width [expr {$x + $span}]]
    if {$at < 0} {
      set row [expr {1 - $row}]
      set row_y [expr {$y + $row * $::row_height}]
      set at [free_x $row_y [lindex $cursor $row] $width [expr {$x + $span}]]
    }
    if {$at < 0} {
      set ::taken $saved
      return {}
    }
    dict lappend ::taken $row_y [list $at [expr {$at + $width}]]
    lset cursor $row [expr {$at + $width}]
    lappend placements [list $master $at $row_y [row_orient $row_y $at]]
  }
  return $placements
}

# GRID
# Clusters stand at the centres of a grid over each region's usable part.
set cluster_order [concat $cluster_masters [list $tie_high $tie_low]]
set placed_clusters {}
foreach share $shares {
  lassign $share region box count
  lassign $box x0 y0 x1 y1
  set width [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  set columns [expr {max(1, int(round(sqrt($count * double($width) / $height))))}]
  set lines [expr {int(ceil(double($count) / $columns))}]
  set slots [expr {$columns * $lines}]
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {int(($index + 0.5) * $slots / $count)}]
    set column [expr {$slot % $columns}]
    set line [expr {$slot / $columns}]
    set x [expr {$x0 + int(($column + 0.5) * $width / $columns)}]
    set y [expr {$y0 + int(($line + 0.5) * $height / $lines)}]
    set y [expr {$row_origin + int(($y - $row_origin) / $row_height) * $row_height}]
    # Where taps or a row's end leave no room, the next rows up and down are tried.
    set placements {}
    foreach step {0 2 -2 4 -4 6 -6 8 -8} {
      set try_y [expr {$y + $step * $row_height}]
      if {$try_y < $y0 || $try_y > $y1} { continue }
      set placements [fit_cluster $cluster_order $x $try_y $span]
      if {[llength $placements] > 0} { break }
    }
    if {[llength $placements] == 0} {
      puts "Error: no room for spare cluster $index of region $region near [um $x] [um $y]"
      exit 1
    }
    lappend placed_clusters [list $region $index $placements]
  }
}

# CELLS
# Inputs of NAND, AOI and OAI gates are tied high, all others low, so every
# output rests at a known level. Flops get clock, scan enable, data and scan
# input low.
set tied_high_gates {NAND2 AOI22 OAI22}
set spare_cells 0
set kinds {}
foreach cluster $placed_clusters {
  lassign $cluster region index placements
  set prefix spare_${region}_$index
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set counts {}
  foreach placement $placements {
    lassign $placement master x y orient
    set kind [string tolower [regsub {x\d.*$} [$master getName] ""]]
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$master eq $tie_high} {
      [$inst findITerm [output_pin $master]] connect $high_net
    } elseif {$master eq $tie_low} {
      [$inst findITerm [output_pin $master]] connect $low_net
    } else {
      set net $low_net
      foreach gate $tied_high_gates {
        if {[string match ${gate}x* [$master getName]]} {
          set net $high_net
        }
      }
      foreach pin [input_pins $master] {
        [$inst findITerm $pin] connect $net
      }
    }
    # Repair would buffer the tie nets and size the gates. Flops stay free,
    # since the tree builder stops on a flop that it may not touch.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    incr spare_cells
    dict incr kinds [$master getName]
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
}
global_connect

# REPORT
foreach share $shares {
  lassign $share region box count
  puts [format "spares %-9s %3d clusters" $region $count]
}
foreach {name count} $kinds {
  puts [format "spares %5d %s" $count $name]
}
puts [format "spares: %d cells in %d clusters, %.2f%% of the %d cells expected" $spare_cells \
        [llength $placed_clusters] [expr {100.0 * $spare_cells / ($cell_count * $spare_cell_growth)}] \
        [expr {int($cell_count * $spare_cell_growth)}]]
