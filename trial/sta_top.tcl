proc fail {reason} {
  puts "trial timing: FAIL $reason"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc names {objects} {
  set result {}
  foreach object $objects { lappend result [get_full_name $object] }
  return $result
}

# The worst path's slack, with the clock reconvergence credit that a pin's own slack property leaves
# out inside a flat instance (4.5 ps on the ring links between the instances)
proc worst_slack {how object side} {
  set slack ""
  foreach path [find_timing_paths $how $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} { return none }
  return [format %.2f $value]
}

set started [clock seconds]
if {[catch {
  set view [required VIEW]
  set corner [required CORNER]
  set out [required OUT]
  set latency_out [required LATENCY_OUT]
  set side [dict get {ss max ff min} $corner]
  set pipes {p0 p1 p2}
  set top_spef [required TOP_SPEF]
  set netlists [list [required TOP_NETLIST]]
  if {$view eq "flat"} {
    lappend netlists [required BLOCK_NETLIST]
    set block_spef [required BLOCK_SPEF]
  } elseif {$view ne "hierarchical"} {
    fail "VIEW is '$view', neither hierarchical nor flat"
  }
  set spefs [list $top_spef]
  if {$view eq "flat"} { lappend spefs $block_spef }
  foreach path [concat [required LIBERTY_FILES] $netlists [required SDC] $spefs] {
    if {![file isfile $path]} { fail "missing $path" }
  }

  # DESIGN
  foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
  foreach netlist $netlists { read_verilog $netlist }
  link_design cac_trial_top
  foreach pipe $pipes {
    set cell [get_property [get_cells $pipe] ref_name]
    if {$cell ne "lionfish_cac"} { fail "$pipe is a $cell, not lionfish_cac" }
  }

  # PARASITICS
  # The constraints come first, so that the output loads are in place when the parasitics are read,
  # and every extraction is read once. A net that crosses an instance's boundary is stitched from
  # the top's network and the block's at the instance pin only when the top's is read first: the
  # block's read_spef -path adds its part to the network it finds (a second read of the same file
  # doubled every wire inside the instances), and a top read after it replaced the block's part.
  read_sdc $::env(SDC)
  read_spef $top_spef
  if {$view eq "flat"} {
    foreach pipe $pipes { read_spef -path $pipe $block_spef }
  }
  puts [format "trial timing: %s %s, p0_clk period %.0f ps from %s" $view $corner \
    [get_property [get_clocks p0_clk] period] $::env(SDC)]
  report_parasitic_annotation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  report_worst_slack -$side -digits 2

  # CHECKS
  # Each top port from or to it, and each instance pin through it, by the same pin names in both
  # analyses: an instance pin is a leaf of a timing model and a hierarchical pin of the flat netlist.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set stream [open $out w]
  puts $stream "check\tkind\tdirection\tslack_ps"
  foreach port [lsort -dictionary [names [get_ports *]]] {
    set direction [get_property [get_ports $port] direction]
    if {$port in $clock_ports} {
      puts $stream "$port\tport\tclock\tnone"
      continue
    }
    set how [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $stream "$port\tport\t$direction\t[slack_text [worst_slack $how [get_ports $port] $side]]"
  }
  foreach pipe $pipes {
    foreach pin [lsort -dictionary [names [get_pins $pipe/*]]] {
      set direction [get_property [get_pins $pin] direction]
      if {[lindex [split $pin /] end] in {clk cfg_clk}} {
        puts $stream "$pin\tpin\tclock\tnone"
        continue
      }
      if {[get_nets -quiet -of_objects [get_pins $pin]] eq ""} {
        puts $stream "$pin\tpin\tunconnected\tnone"
        continue
      }
      puts $stream "$pin\tpin\t$direction\t[slack_text [worst_slack -through [get_pins $pin] $side]]"
    }
  }
  close $stream
  puts "trial timing: wrote $out"

  # CLOCK LATENCY
  # Rising arrival at each instance clock pin from the top's clock ports: at the top's buffer beside
  # the pin in both analyses, and at the instance pin (hierarchical) or the block's first clock
  # cells (flat) beside it
  set stream [open $latency_out w]
  puts $stream "pin\tbeside\tearly_ps\tlate_ps"
  foreach pipe $pipes {
    foreach clock {clk cfg_clk} {
      set net [get_nets -of_objects [get_pins $pipe/$clock]]
      set pins {}
      foreach other [get_pins -of_objects $net] {
        if {![sta::Pin_is_hierarchical $other] && [get_property $other direction] eq "output"} {
          lappend pins [list [get_full_name $other] driver]
        }
      }
      if {$view eq "hierarchical"} {
        lappend pins [list $pipe/$clock pin]
      } else {
        foreach other [get_pins -of_objects [get_nets $pipe/$clock]] {
          if {![sta::Pin_is_hierarchical $other] && [get_property $other direction] eq "input"} {
            lappend pins [list [get_full_name $other] inside]
          }
        }
      }
      foreach entry $pins {
        lassign $entry name where
        set early [get_property [get_pins $name] arrival_min_rise]
        set late [get_property [get_pins $name] arrival_max_rise]
        puts $stream "$name\t$pipe/$clock $where\t[format %.2f $early]\t[format %.2f $late]"
      }
    }
  }
  close $stream
  puts "trial timing: wrote $latency_out"

  # RING AND SINK READY PORTS
  foreach pipe {p1 p2} {
    report_checks -through [get_pins $pipe/cfg_sdi] -path_delay $side -format full_clock_expanded -digits 2
  }
  if {$side eq "max"} {
    foreach pipe $pipes {
      report_checks -from [get_ports ${pipe}_m_axis_tready] -path_delay max -format full_clock_expanded -digits 2
    }
  }
  puts "trial timing: $view $corner done in [expr {[clock seconds] - $started}] s"
} message]} {
  fail $message
}
