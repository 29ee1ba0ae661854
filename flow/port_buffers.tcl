# The block's timing model and flat timing disagree on an input's path by an
# amount that grows with the wire from the pin to its first cell, so each
# input's buffer stands on the free site nearest its pin, fixed and
# dont_touch, where repair and legalization leave it. The net from the pin is
# dont_touch as well, since hold repair would otherwise put its delay cells
# ahead of the buffer. An input that placement repair had already given a
# buffer of its own keeps that one.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set skipped [list scan_en]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }

  # Row segments by row index
  set row_base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$row_base eq "" || [$box yMin] < $row_base} {
      set row_base [$box yMin]
    }
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $row_base) / $row_height}]
    dict lappend segments $index [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [$row getSpacing]]
  }
  set last_row [tcl::mathfunc::max {*}[dict keys $segments]]

  # Fixed cells, macro halos and hard blockages by row index
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} { continue }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? [dbu $::macro_halo] : 0}]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                     [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || ($density > 0 && $density < 100)} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set obstacles {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {min($last_row, ($y1 - $row_base - 1) / $row_height)}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend obstacles $index [list $x0 $x1]
    }
  }

  # Buffered inputs in order along each edge
  set ports {}
  set unbuffered {}
  foreach {edge layer patterns} $::pin_plan {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne "INPUT" || $name in $skipped} { continue }
      set planned 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set planned 1
          break
        }
      }
      if {!$planned} { continue }
      set net [$bterm getNet]
      set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
      if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend unbuffered $name
        continue
      }
      set pin [$bterm getBBox]
      set along [expr {$edge in {west east} ? [$pin yMin] + [$pin yMax] : [$pin xMin] + [$pin xMax]}]
      lappend found [list $along $edge $bterm [lindex $iterms 0]]
    }
    lappend ports {*}[lsort -integer -index 0 $found]
  }

  # Nearest free site
  # Each row near the pin offers its free spot nearest the pin, found by
  # stepping site by site inward from the core edge, or both ways from the
  # pin on the north and south edges.
  set reach 24
  set placed 0
  set worst {-1 ""}
  foreach port $ports {
    lassign $port - edge bterm iterm
    set inst [$iterm getInst]

    # A buffer that placement repair sized up for the wire beyond it would
    # load the pin with a large input. It is sized down to BUFx4 before it is
    # fixed, and repair buffers the wire after it where slew needs it.
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master_name -> drive vt] && $drive > 4} {
      $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
      puts "port buffer of [$bterm getName]: $master_name sized down to BUFx4_ASAP7_75t_$vt"
    }
    set width [[$inst getMaster] getWidth]
    set pin [$bterm getBBox]
    set px0 [$pin xMin]
    set py0 [$pin yMin]
    set px1 [$pin xMax]
    set py1 [$pin yMax]
    set centre [expr {(($py0 + $py1) / 2 - $row_base) / $row_height}]
    set indices {}
    for {set step 0} {$step <= $reach} {incr step} {
      switch $edge {
        west - east {
          lappend indices [expr {$centre - $step}]
          if {$step > 0} { lappend indices [expr {$centre + $step}] }
        }
        south { lappend indices $step }
        north { lappend indices [expr {$last_row - $step}] }
      }
    }
    set best ""
    foreach index $indices {
      if {![dict exists $segments $index]} { continue }
      set blocked [expr {[dict exists $obstacles $index] ? [dict get $obstacles $index] : {}}]
      foreach segment [dict get $segments $index] {
        lassign $segment sx0 sx1 sy orient site
        set sites [expr {($sx1 - $sx0 - $width) / $site}]
        switch $edge {
          west {
            set start 0
            set directions {1}
          }
          east {
            set start $sites
            set directions {-1}
          }
          default {
            set start [expr {max(0, min($sites, round((($px0 + $px1 - $width) / 2.0 - $sx0) / $site)))}]
            set directions {1 -1}
          }
        }
        foreach direction $directions {
          for {set slot $start} {$slot >= 0 && $slot <= $sites} {incr slot $direction} {
            set x [expr {$sx0 + $slot * $site}]
            set free 1
            foreach span $blocked {
              if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                set free 0
                break
              }
            }
            if {!$free} { continue }
            set dx [expr {max($x - $px1, $px0 - $x - $width, 0)}]
            set dy [expr {max($sy - $py1, $py0 - $sy - $row_height, 0)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $index $x $sy $orient]
            }
            break
          }
        }
      }
    }
    if {$best eq ""} {
      puts "Error: no free site within $reach rows of [$bterm getName]"
      exit 1
    }
    lassign $best distance index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [sta::db_to_sta_pin $iterm]]
    dict lappend obstacles $index [list $x [expr {$x + $width}]]
    incr placed
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance [$bterm getName]]
    }
  }
  puts [format "port buffers: %d fixed beside their pins, farthest %.2f um from %s" \
          $placed [um [lindex $worst 0]] [lindex $worst 1]]
  if {[llength $unbuffered] > 0} {
    puts "inputs without a port buffer: [join $unbuffered]"
  }
}
