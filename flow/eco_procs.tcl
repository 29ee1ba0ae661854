# LOOKUP
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# An instance by its netlist name, or a register by its RTL name, which
# synthesis extends with a cell tag after a dollar sign.
proc eco_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [plain_name $inst]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $name names [llength $found] instances"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [plain_name $inst]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "ECO: no port $name"
  }
  return [$bterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The point of a net nearest to a place: its nearest pin.
proc eco_net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [eco_distance [eco_centre [$iterm getInst]] $point]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# BUFFER TREES
# Nets of a buffer or inverter tree below a net, each with its polarity
# against it. Clock gates end a branch.
proc eco_is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return "" }
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} { return 0 }
  if {[regexp {^INV} $name]} { return 1 }
  return ""
}

proc eco_tree {net} {
  set nets [list $net 0]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current polarity]
    foreach iterm [eco_loads $current] {
      set inst [$iterm getInst]
      set invert [eco_is_repeater $inst]
      if {$invert eq "" || [string match spare_* [$inst getName]]} { continue }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
        set next [$output getNet]
        if {[dict exists $nets $next]} { continue }
        dict set nets $next [expr {$polarity ^ $invert}]
        lappend queue $next [expr {$polarity ^ $invert}]
      }
    }
  }
  return $nets
}

# The worst setup slack through the driver of a net, in ps, from the
# parasitics at hand
proc eco_net_slack {net} {
  set driver [eco_driver $net]
  if {$driver eq ""} { return "" }
  set worst ""
  foreach path [find_timing_paths -through [sta::db_to_sta_pin $driver] -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The copy of a signal, or of its complement, that passes nearest to a place.
# Port nets are passed by, since a port keeps its own buffer. Where a signal
# starts critical paths, a least setup slack keeps the tap off their branches:
# the nearest copy with that much slack is taken, else the one with the most.
proc eco_nearest_copy {net polarity point {least_slack ""}} {
  set candidates {}
  foreach {copy sense} [eco_tree $net] {
    if {$sense != $polarity || [llength [$copy getBTerms]] > 0} { continue }
    lappend candidates [list [eco_net_distance $copy $point] $copy]
  }
  if {[llength $candidates] == 0} {
    error "ECO: no copy of [$net getName] with polarity $polarity"
  }
  set candidates [lsort -integer -index 0 $candidates]
  if {$least_slack eq ""} {
    return [lindex $candidates 0 1]
  }
  set best ""
  set best_slack ""
  foreach item $candidates {
    set copy [lindex $item 1]
    set slack [eco_net_slack $copy]
    puts [format "ECO: copy %s of %s, %.1f um away, setup slack %s ps" [$copy getName] [$net getName] \
            [um [lindex $item 0]] $slack]
    if {$slack eq ""} { continue }
    if {$slack >= $least_slack} {
      return $copy
    }
    if {$best eq "" || $slack > $best_slack} {
      set best $copy
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    return [lindex $candidates 0 1]
  }
  return $best
}

# CLOCKS
# A leaf clock net carries the same clock as another leaf if both hang below
# the same net through buffers alone. The nearest leaf that clocks registers
# is taken, so the new flop sits with its neighbours on the tree.
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "" || [eco_is_repeater [$driver getInst]] ne "0"} {
      return $net
    }
    set inputs [eco_loads_of_inst [$driver getInst]]
    set net [[lindex $inputs 0] getNet]
  }
  error "ECO: no root above [$net getName]"
}

proc eco_loads_of_inst {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc eco_clock_leaf {net point} {
  set root [eco_clock_root $net]
  set best ""
  set best_distance ""
  foreach {leaf sense} [eco_tree $root] {
    if {$sense != 0} { continue }
    set registers 0
    foreach iterm [eco_loads $leaf] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
        incr registers
      }
    }
    if {$registers == 0} { continue }
    set distance [eco_net_distance $leaf $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf below [$root getName]"
  }
  return $best
}

# The clock port above a clock net, through buffers and clock gates.
proc eco_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[eco_is_repeater $inst] ne ""} {
      set net [[lindex [eco_loads_of_inst $inst] 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# SPARES
# A spare is free while every signal input is on a tie net and no output
# has a load. Each one taken is claimed, so that no other edit takes it.
set eco_claimed {}
set eco_touched {}
set eco_rewired {}

proc eco_is_free {inst} {
  if {[dict exists $::eco_claimed [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {![tie_driven $net]} { return 0 }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of any of the masters given
proc eco_spare {masters point} {
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters || ![string match spare_* [$inst getName]]} { continue }
    if {![eco_is_free $inst]} { continue }
    set distance [eco_distance [eco_centre $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare of $masters"
  }
  set master [[$best getMaster] getName]
  dict set ::eco_claimed [$best getName] $master
  puts [format "ECO: spare %s (%s) taken, %.1f um from the target" [$best getName] $master [um $best_distance]]
  return $best
}

# REWIRING
# Every net that gains or loses a pin is noted, so that its wires can be
# taken off and routed again. Spares and their tie nets are dont_touch, which
# bars every edit, so the mark is lifted for the edit and put back after it.
proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [plain_name $inst] has no pin $pin"
  }
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
  lappend ::eco_rewired [list [plain_name $inst] $pin $old_name [$net getName]]
}

# A new net on an output pin, named after the function it carries
proc eco_output {inst pin name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists"
  }
  set net [odb::dbNet_create $block $name]
  eco_connect $inst $pin $net
  return $net
}

# SCAN
# A flop put to use joins a chain of its clock at the link whose detour
# through it is shortest: its SI takes the link's net, and the far end's SI
# takes its QN.
set eco_clock_ports {}

proc eco_scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [tie_driven $net]} { return "" }
  set name [$net getName]
  if {![dict exists $::eco_clock_ports $name]} {
    dict set ::eco_clock_ports $name [eco_clock_port $net]
  }
  return [dict get $::eco_clock_ports $name]
}

proc eco_splice_scan {flop} {
  set port [eco_scan_clock $flop]
  if {$port eq ""} {
    error "ECO: [plain_name $flop] has no clock port"
  }
  set here [eco_centre $flop]
  set best ""
  set best_cost ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $flop || [[$inst getMaster] findMTerm SI] eq "NULL"} { continue }
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL" || [tie_driven $link]} { continue }
    set driver [eco_driver $link]
    if {$driver eq "" || [eco_scan_clock $inst] ne $port} { continue }
    set from [eco_centre [$driver getInst]]
    set to [eco_centre $inst]
    set cost [expr {[eco_distance $from $here] + [eco_distance $here $to] - [eco_distance $from $to]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "ECO: no scan link on $port"
  }
  set link [[$best findITerm SI] getNet]
  puts [format "ECO: %s spliced into a %s chain ahead of %s, %.1f um longer" [plain_name $flop] $port \
          [plain_name $best] [um $best_cost]]
  eco_connect $flop SI $link
  eco_connect $best SI [eco_pin_net $flop QN]
}

# TAPS
# A signal on a critical net is taken through a spare buffer beside its
# driver, so that the wire to the change loads the buffer and not the net.
proc eco_tap {net masters name} {
  set driver [eco_driver $net]
  if {$driver eq ""} {
    error "ECO: [$net getName] has no driver to tap beside"
  }
  set buffer [eco_spare $masters [eco_centre [$driver getInst]]]
  eco_connect $buffer A $net
  return [eco_output $buffer Y $name]
}

# HOLD
# A load pin moves behind the nearest free spare buffer.
proc eco_buffer_load {inst pin masters name} {
  set net [eco_pin_net $inst $pin]
  set buffer [eco_spare $masters [eco_centre $inst]]
  eco_connect $buffer A $net
  eco_connect $inst $pin [eco_output $buffer Y $name]
  return $buffer
}

# TIMING
# Register pins on the touched nets, where the change meets timing
proc eco_endpoints {} {
  set pins {}
  foreach net [dict values $::eco_touched] {
    if {[$net isSpecial] || [tie_driven $net]} { continue }
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} { continue }
      dict set pins "[plain_name $inst]/[[$iterm getMTerm] getName]" [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The worst slack at a register pin, in ps
proc eco_pin_slack {item side} {
  lassign $item inst pin
  set worst ""
  set sta_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
  foreach path [find_timing_paths -to $sta_pin -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slacks as printed, with a dash where a pin has none
proc eco_ps {args} {
  return [lmap value $args {expr {$value eq "" ? "-" : [format %.1f $value]}}]
}

# REPORT
proc eco_report_rewired {} {
  puts [format "%-44s %-4s %-28s %s" instance pin "old net" "new net"]
  foreach item $::eco_rewired {
    puts [format "%-44s %-4s %-28s %s" {*}$item]
  }
}
