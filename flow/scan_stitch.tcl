source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
load_stage 5_global_place
set block [ord::get_db_block]

# CLOCK DOMAINS
# Each scan flop is traced back through clock gates and buffers to its
# clock port.
set root_of_net {}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_root {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::root_of_net [$net getName]]} {
      set root [dict get $::root_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    set root [input_port_of $net]
    if {$root ne ""} { break }
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if {$clock_pin ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [$clock_pin getNet]
    } elseif {$clock_pin eq "NULL" && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  if {![info exists root]} { set root "" }
  foreach name $path {
    dict set ::root_of_net $name $root
  }
  return $root
}

# A flop whose clock is tied off is an unused spare and joins no chain.
set scan_cells {}
set domain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} { continue }
  if {[tie_driven [[$inst findITerm CLK] getNet]]} {
    incr spare_flops
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend scan_cells $inst
  dict set domain [$inst getName] $root
  dict incr domain_count $root
}
foreach {root count} $domain_count {
  puts "scan flops on '$root': $count"
}
puts "spare flops left out: $spare_flops"
foreach root [dict keys $domain_count] {
  if {$root ni {clk cfg_clk}} {
    puts "Error: scan flops on an unknown clock '$root'"
    exit 1
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D cone starts at another clock's register or at an
# asynchronous port captures a crossing, and no chain may end there. Resets
# in the synchronizers are synchronous, so the cone is followed through
# logic, not only through buffers.
set first_stages {}
foreach inst $scan_cells {
  set own [dict get $domain [$inst getName]]
  foreach source [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only -flat] {
    if {[sta::Pin_is_top_level_port $source]} {
      set port_name [get_full_name $source]
      if {$port_name in $async_inputs} {
        dict set first_stages [$inst getName] $port_name
      }
      continue
    }
    set source_inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
    set source_clock [$source_inst findITerm CLK]
    if {$source_clock eq "NULL" || [$source_clock getNet] eq "NULL"} { continue }
    set source_root [clock_root [$source_clock getNet]]
    if {$source_root ne $own} {
      dict set first_stages [$inst getName] $source_root
    }
  }
}
set crossing_count {}
foreach {name source} $first_stages {
  dict incr crossing_count "from $source into [dict get $domain $name]"
}
puts "flops that capture a crossing: [dict size $first_stages]"
foreach {kind count} $crossing_count {
  puts [format "  %5d %s" $count $kind]
}

# ORDER
# Chains of one clock cut the flops into vertical slabs of equal count. Each
# slab is walked up its west half and down its east half in bands, so a
# chain starts and ends near the scan pins on the south edge. Within a band
# the flops behind one clock gate are walked together, and a band starts on
# the gate that the band before it ended on where it can. A link between two
# gates needs hold padding in shift mode, because the clock tree balances the
# gated branches only coarsely.
# With the scan pins on the east edge (scan_pin_edge), the walk is turned a
# quarter: its x is the flop's y and its y the distance from the east edge,
# so the slabs are horizontal and each chain starts and ends near the pins.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {inst} {
  lassign [location $inst] x y
  if {[info exists ::scan_pin_edge] && $::scan_pin_edge eq "east"} {
    return [list $y [expr {-$x}]]
  }
  return [list $x $y]
}

proc gap {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The leaf of a flop is the first clock gate behind its clock pin, through
# buffers, or else the clock port.
proc clock_leaf {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [$inst getName]
    }
    set inputs [signal_inputs $inst]
    if {[$inst findITerm CLK] ne "NULL" || [llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set flop_leaf {}
foreach inst $scan_cells {
  dict set flop_leaf [$inst getName] [clock_leaf [[$inst findITerm CLK] getNet]]
}
puts "clock-gate leaves of the scan flops: [llength [lsort -unique [dict values $flop_leaf]]]"

# Fewest links across leaves in a slab. A band costs one link fewer than it
# has leaves, or as many if it starts and ends on the same leaf, and one more
# unless it starts on the leaf that the band before it ended on. Each band's
# cost is kept per last leaf, and the first and last leaf of every band are
# then read back from the cheapest end.
proc leaf_plan {rows} {
  set cost {}
  set steps {}
  foreach runs $rows {
    set count [dict size $runs]
    set cheapest ""
    set fresh 0
    if {[dict size $cost] > 0} {
      set cheapest [lindex [lsort -stride 2 -index 1 -integer $cost] 0]
      set fresh [expr {[dict get $cost $cheapest] + 1}]
    }
    set reached {}
    set step {}
    dict for {entry members} $runs {
      set source $cheapest
      set start $fresh
      if {[dict exists $cost $entry] && [dict get $cost $entry] < $fresh} {
        set source $entry
        set start [dict get $cost $entry]
      }
      foreach exit [dict keys $runs] {
        if {$count == 1} {
          set inner 0
        } elseif {$exit ne $entry} {
          set inner [expr {$count - 1}]
        } elseif {[llength $members] > 1} {
          set inner $count
        } else {
          continue
        }
        set total [expr {$start + $inner}]
        if {![dict exists $reached $exit] || $total < [dict get $reached $exit]} {
          dict set reached $exit $total
          dict set step $exit [list $entry $source]
        }
      }
    }
    lappend steps $step
    set cost $reached
  }

  set exit [lindex [lsort -stride 2 -index 1 -integer $cost] 0]
  set plan {}
  foreach step [lreverse $steps] {
    lassign [dict get $step $exit] entry source
    lappend plan [list $entry $exit]
    set exit $source
  }
  return [lreverse $plan]
}

proc facing {run point} {
  if {$point ne "" && [gap $point [lindex $run end]] < [gap $point [lindex $run 0]]} {
    return [lreverse $run]
  }
  return $run
}

# A band walks its first leaf, then always the nearest leaf left, and its
# last leaf at the end, each entered from its nearer end. A band that must
# start and end on one leaf splits that leaf in two.
proc walk_band {runs entry exit previous} {
  set head [dict get $runs $entry]
  set tail {}
  if {$exit ne $entry} {
    set tail [dict get $runs $exit]
  } elseif {[dict size $runs] > 1} {
    set split [expr {[llength $head] / 2}]
    set tail [lrange $head $split end]
    set head [lrange $head 0 [expr {$split - 1}]]
  }
  set others {}
  dict for {leaf run} $runs {
    if {$leaf ne $entry && $leaf ne $exit} {
      lappend others $run
    }
  }

  set order [facing $head $previous]
  while {[llength $others] > 0} {
    set here [lindex $order end]
    set nearest 0
    set shortest ""
    for {set i 0} {$i < [llength $others]} {incr i} {
      set run [lindex $others $i]
      set distance [expr {min([gap $here [lindex $run 0]], [gap $here [lindex $run end]])}]
      if {$shortest eq "" || $distance < $shortest} {
        set nearest $i
        set shortest $distance
      }
    }
    lappend order {*}[facing [lindex $others $nearest] $here]
    set others [lreplace $others $nearest $nearest]
  }
  if {[llength $tail] > 0} {
    lappend order {*}[facing $tail [lindex $order end]]
  }
  return $order
}

proc walk_slab {cells band} {
  set keyed {}
  foreach inst $cells {
    lappend keyed [concat [centre $inst] [list $inst [dict get $::flop_leaf [$inst getName]]]]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]

  # Bands in walking order, each as runs of one leaf in the serpentine direction
  set rows {}
  foreach side {west east} part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
    set bands {}
    foreach item $part {
      dict lappend bands [expr {[lindex $item 1] / $band}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "east"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      set runs {}
      foreach item $row {
        dict lappend runs [lindex $item 3] $item
      }
      lappend rows $runs
    }
  }

  set order {}
  foreach runs $rows ends [leaf_plan $rows] {
    lassign $ends entry exit
    lappend order {*}[walk_band $runs $entry $exit [lindex $order end]]
  }
  return [lmap item $order {lindex $item 2}]
}

# A chain ends on a flop that captures no crossing and has a synchronous
# reset (synthesis names such registers $_SDFF), so scan_out is known once
# reset has acted in functional mode.
proc end_flop {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::first_stages $name] && [string match {*$_SDFF*} $name]}]
}

proc end_clear {order} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {[end_flop [lindex $order $i]]} {
      break
    }
  }
  if {$i < 0} {
    puts "Error: a chain has no reset flop outside the synchronizer first stages"
    exit 1
  }
  if {$i < $last} {
    set keeper [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $keeper
  }
  return $order
}

set band [dbu $scan_band]
set chains {}
foreach root {clk cfg_clk} count [list $scan_chains_clk $scan_chains_cfg] {
  set cells {}
  foreach inst $scan_cells {
    if {[dict get $domain [$inst getName]] eq $root} {
      lappend cells [concat [centre $inst] [list $inst]]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set total [llength $cells]
  set slabs {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend slabs [lmap item [lrange $cells $first $last] {lindex $item 2}]
  }
  # A slab of flops without a reset (such as the window's alone) takes the
  # reset flop of another slab that stands nearest the slab's end at the
  # scan pins.
  for {set i 0} {$i < $count} {incr i} {
    set slab [lindex $slabs $i]
    set ends 0
    set sx 0
    set nearest ""
    foreach inst $slab {
      incr ends [end_flop $inst]
      lassign [centre $inst] x y
      incr sx $x
      if {$nearest eq "" || $y < $nearest} { set nearest $y }
    }
    if {$ends > 0} { continue }
    set middle [list [expr {$sx / [llength $slab]}] $nearest]
    set best ""
    for {set j 0} {$j < $count} {incr j} {
      if {$j == $i} { continue }
      foreach inst [lindex $slabs $j] {
        if {![end_flop $inst]} { continue }
        set distance [gap [centre $inst] $middle]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $j $inst] }
      }
    }
    if {$best eq ""} { continue }
    lassign $best - j inst
    lset slabs $j [lsearch -all -inline -not -exact [lindex $slabs $j] $inst]
    lset slabs $i [concat $slab [list $inst]]
    puts "slab $i on $root has no reset flop and takes [string map {\\ {}} [$inst getName]] from slab $j"
  }
  foreach slab $slabs {
    lappend chains [list $root [end_clear [walk_slab $slab $band]]]
  }
}

# Links across leaves and length
set all_crossings 0
set all_links 0
set all_length 0
set index 0
foreach chain $chains {
  lassign $chain root order
  set crossings 0
  set length 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if {[dict get $flop_leaf [$a getName]] ne [dict get $flop_leaf [$b getName]]} {
      incr crossings
    }
    incr length [gap [centre $a] [centre $b]]
  }
  set links [expr {[llength $order] - 1}]
  puts [format "chain %d order: %4d of %4d links across clock-gate leaves, %6.0f um" $index $crossings $links [um $length]]
  incr all_crossings $crossings
  incr all_links $links
  incr all_length $length
  incr index
}
puts [format "all chains: %d of %d links across clock-gate leaves, %.0f um" $all_crossings $all_links [um $all_length]]

# STITCH
proc port_named {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  puts "Error: no port $name"
  exit 1
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  lassign $chain root order
  set in_port [port_named "scan_in\[$index\]"]
  set out_port [port_named "scan_out\[$index\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [net_of_output $inst QN]
  }
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $out_port connect $net
  set length 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    incr length [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  puts [format "chain %d on %-7s %5d flops, %6.0f um, ends at %s" $index $root [llength $order] [um $length] \
          [string map {\\ {}} [[lindex $order end] getName]]]
  incr index
}

# SCAN ENABLE TREE
# Buffers and inverter pairs that placement put on the enable are taken out
# first, each sink going back to the port net. Leaves then group the enable
# pins by location, and each level above groups the buffers below it, until
# the port drives no more than the fanout limit.
proc is_repeater {inst} {
  set lib_cell [get_lib_cells -quiet -of_objects [sta::db_inst_to_sta $inst]]
  if {$lib_cell eq ""} { return 0 }
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

set enable_net [[port_named scan_en] getNet]
set repeaters {}
set sinks {}
set frontier [list [list $enable_net 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set lib_cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
        set flip [get_property $lib_cell is_inverter]
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$parity ^ $flip}]]
          }
        }
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  set frontier $next
}
foreach item $sinks {
  if {[lindex $item 1]} {
    puts "Error: scan_en reaches [[[lindex $item 0] getInst] getName] inverted"
    exit 1
  }
}
foreach item $sinks {
  set iterm [lindex $item 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach inst $repeaters {
  set outputs {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend outputs [$output getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan enable: [llength $repeaters] earlier repeaters removed, [llength $sinks] enable pins"

set buffer_cell [get_lib_cells */$scan_buffer]
set level 0
while 1 {
  set net [[port_named scan_en] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [location [$iterm getInst]] [list $iterm]]
    }
  }
  if {[llength $sinks] <= $scan_enable_fanout} {
    puts "scan enable: the port drives [llength $sinks] loads"
    break
  }
  set bin [dbu [expr {$scan_enable_bin * (1 << $level)}]]
  set bins {}
  foreach item $sinks {
    dict lappend bins "[expr {[lindex $item 0] / $bin}] [expr {[lindex $item 1] / $bin}]" $item
  }
  set buffers 0
  foreach key [lsort [dict keys $bins]] {
    set members [lsort -integer -index 0 [dict get $bins $key]]
    for {set i 0} {$i < [llength $members]} {incr i $scan_enable_fanout} {
      set group [lrange $members $i [expr {$i + $scan_enable_fanout - 1}]]
      if {[llength $group] < $scan_enable_least} { continue }
      set x 0
      set y 0
      set pins {}
      foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
        lappend pins [sta::db_to_sta_pin [lindex $item 2]]
      }
      set n [llength $group]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [um [expr {$x / $n}]] [um [expr {$y / $n}]]]
      incr buffers
    }
  }
  puts "scan enable level $level: $buffers buffers for [llength $sinks] loads"
  incr level
}

# PINS
# The scan ports now have loads, so every pin is placed again on its edge.
place_pins_on_edges

save_stage 6_scan_stitch
