proc fail {reason} {
  puts "power: FAIL $reason"
  exit 1
}

proc measure {} {
  foreach name {LIBERTY_FILES LEF_FILES SDC ACTIVITY SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
  foreach path [concat $::env(LIBERTY_FILES) $::env(LEF_FILES) $::env(SDC) $::env(ACTIVITY)] {
    if {![file isfile $path]} { fail "missing $path" }
  }
  set_thread_count 4

  # DESIGN
  foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
  if {$extracted} {
    read_verilog $::env(NETLIST)
    link_design lionfish_cac
    set ::clock_tree_built 1
  } else {
    read_def $::env(DEF)
  }
  read_sdc $::env(SDC)
  if {$extracted} {
    read_spef $::env(SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }

  # ACTIVITY
  read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
  report_activity_annotation

  # POWER
  # Standard-cell power is the total less the macros.
  report_power -digits 6
  return
}

if {[catch {measure} message]} { fail "tool error: $message" }
