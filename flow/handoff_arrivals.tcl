proc fail {reason} {
  puts "handoff arrivals: FAIL $reason"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[catch {
  set mode [required MODE]
  set corner [required CORNER]
  set out [required OUT]
  set top [required TOP]
  set spef [required SPEF]
  foreach path [concat [required LIBERTY_FILES] [required NETLIST] [required SDC] $spef] {
    if {![file isfile $path]} { fail "missing $path" }
  }

  # DESIGN
  # The session of the constraints check: one corner, one mode, the hand-off parasitics, and the
  # mode's sign-off constraints for the clocks, derates, driver and case analysis.
  foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
  read_verilog $::env(NETLIST)
  link_design $top
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  puts [format "handoff arrivals: clk period %.0f ps from %s" [get_property [get_clocks clk] period] $::env(SDC)]
  read_spef $spef
  report_parasitic_annotation

  # CLOCK ARRIVALS
  # The mean early and late arrival of each clock's rising edge at its registers. The register
  # files and the clock gates are no sinks of the tree and are left out. A register without a
  # rising arrival fails the run, because the means would then stand on part of the tree. The kit's
  # own clock gate views do that in shift mode.
  set lines {}
  foreach clock {clk cfg_clk} {
    set head "($clock ^) r "
    set early {}
    set late {}
    set registers 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} { continue }
      incr registers
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f min max] == 2} {
        lappend early $min
        lappend late $max
      }
    }
    if {[llength $early] == 0} { fail "$clock reaches no register in $mode at $corner" }
    if {[llength $early] < $registers} {
      fail "[expr {$registers - [llength $early]}] of $registers $clock registers see no rising edge in $mode at $corner"
    }
    set line [format "%s %s %s %.2f %.2f %d" $mode $corner $clock [mean $early] [mean $late] [llength $early]]
    puts "arrival $line"
    lappend lines $line
  }

  set stream [open $out w]
  puts $stream [join $lines \n]
  close $stream
  puts "handoff arrivals: wrote $out"
} message]} {
  fail $message
}
