proc fail {reason} {
  puts "rf_read slack: FAIL $reason"
  exit 1
}

proc measure {} {
  foreach name {LIBERTY_FILES LEF_FILES LIMITS DESIGN OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
  foreach path [concat $::env(LIBERTY_FILES) $::env(LEF_FILES) $::env(LIMITS) $::env(DESIGN)] {
    if {![file isfile $path]} { fail "missing $path" }
  }
  file mkdir $::env(OUT)
  set_thread_count 4

  # PERIOD
  # The grade's design description gives the period. The limits' period is only the longest allowed.
  set design [read [open $::env(DESIGN)]]
  set periods {}
  foreach entry [regexp -all -inline {\{[^{}]*\}} $design] {
    if {[regexp {"port"\s*:\s*"clk"} $entry] && [regexp {"period_ns"\s*:\s*([0-9.]+)} $entry -> value]} {
      lappend periods $value
    }
  }
  if {[llength $periods] != 1} { fail "no single period_ns of clk in $::env(DESIGN)" }
  set period [lindex $periods 0]
  puts "rf_read clock: clk period [format %g [expr {$period * 1000}]] ps from $::env(DESIGN)"

  # LIMITS
  set limits [read [open $::env(LIMITS)]]
  foreach block [lrange [split [string map {"\[\[" "\x01"} $limits] "\x01"] 1 end] {
    if {[regexp {^timing\.clock\]\]} $block] && [regexp {name = \["clk"\]} $block] &&
        [regexp {modes = \["func"\]} $block]} {
      regexp {uncertainty_ns = \[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $block -> hold_uncertainty setup_uncertainty
    }
  }
  if {![info exists setup_uncertainty]} { fail "no func clock clk in $::env(LIMITS)" }

  # DESIGN
  foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
  set parasitics "none"
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    if {![file isfile $::env(DEF)]} { fail "missing $::env(DEF)" }
    read_def $::env(DEF)
  } else {
    if {![file isfile $::env(NETLIST)]} { fail "missing $::env(NETLIST)" }
    read_verilog $::env(NETLIST)
    link_design lionfish_cac
  }

  # CONSTRAINTS
  # The library unit is ps.
  create_clock -name clk -period [expr {$period * 1000.0}] [get_ports clk]
  set_clock_uncertainty -setup [expr {$setup_uncertainty * 1000.0}] [get_clocks clk]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  if {[llength [get_ports -quiet scan_en]]} { set_case_analysis 0 [get_ports scan_en] }

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file isfile $::env(SPEF)]} { fail "missing $::env(SPEF)" }
    read_spef $::env(SPEF)
    report_parasitic_annotation
    set parasitics "extracted"
  } elseif {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  if {[info exists ::env(CLOCK)] && $::env(CLOCK) eq "propagated"} {
    set_propagated_clock [get_clocks clk]
  }
  append parasitics ", [expr {[get_property [get_clocks clk] is_propagated] ? "propagated" : "ideal"}] clock"

  # PATH GROUP
  set launch {}
  set capture {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^u_coord_gen\.g_lane\[\d+\]\.st7_} $name]} {
      lappend launch $cell
    } elseif {[regexp {^u_window_rf\.g_port\[\d+\]\.tap_q} $name]} {
      lappend capture $cell
    }
  }
  puts "rf_read group: [llength $launch] tap address registers, [llength $capture] tap data registers"
  if {![llength $launch] || ![llength $capture]} { fail "the rf_read group is empty" }
  group_path -name rf_read -from $launch -to $capture

  set paths [find_timing_paths -path_group rf_read -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { fail "no timed path in the rf_read group" }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || ![string is double $slack]} { fail "unreadable slack '$slack'" }
  set slack_ps [format %.1f $slack]

  report_checks -path_group rf_read -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $::env(OUT)/rf_read.rpt
  puts "rf_read worst slack: $slack_ps ps"
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  puts "rf_read slack: $verdict $slack_ps ps at SS, period [expr {$period * 1000}] ps, uncertainty\
    [expr {$setup_uncertainty * 1000}] ps, 5% OCV, parasitics $parasitics"
  return $verdict
}

# A tool error is a failure too.
if {[catch {measure} verdict]} { fail "tool error: $verdict" }
exit [expr {$verdict ne "PASS"}]
