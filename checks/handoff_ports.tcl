proc fail {reason} {
  puts "handoff ports: FAIL $reason"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

if {[catch {
  set side [required SIDE]
  set out [required OUT]
  set top [required TOP]
  foreach path [concat [required LIBERTY_FILES] [required NETLIST] [required SDC]] {
    if {![file isfile $path]} { fail "missing $path" }
  }

  # DESIGN
  foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
  read_verilog $::env(NETLIST)
  link_design $top

  # The sign-off constraints place the budgets at the mean clock arrival, so the parasitics are
  # read before them, and again after them as sign-off does.
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {$spef ne ""} {
    if {![file isfile $spef]} { fail "missing $spef" }
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  puts [format "handoff ports: clk period %.0f ps from %s" [get_property [get_clocks clk] period] $::env(SDC)]
  if {$spef ne ""} {
    read_spef $spef
    report_parasitic_annotation
  }
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  report_worst_slack -$side -digits 2

  # PORTS
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  set stream [open $out w]
  puts $stream "port\tdirection\tslack_ps"
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    if {$name in $clocks} {
      puts $stream "$name\tclock\tnone"
      continue
    }
    set direction [get_property $port direction]
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set slack none
    foreach path [find_timing_paths $ends $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.2f $slack]
    }
    puts $stream "$name\t$direction\t$slack"
  }
  close $stream
  puts "handoff ports: wrote $out"
} message]} {
  fail $message
}
