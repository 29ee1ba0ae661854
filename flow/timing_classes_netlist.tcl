# SETUP CLASSES OF A ROUTED NETLIST
# A netlist with its extracted parasitics timed at SS in func under the
# constraints that SDC names, with the failing endpoints grouped by class:
#   NETLIST=... SPEF=... SDC=... OUT=... openroad -exit flow/timing_classes_netlist.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] timing_classes.tcl]

foreach name {NETLIST SPEF OUT} {
  if {[env_or $name ""] eq "" || ($name ne "OUT" && ![file isfile $::env($name)])} {
    puts "Error: $name is not set or missing"
    exit 1
  }
}
read_physical
define_corners ss
foreach lib [concat [dict get $corner_libs ss] $macro_lib] { read_liberty -corner ss $lib }
read_verilog $::env(NETLIST)
link_design $design
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  puts "Error: $message"
  exit 1
}
read_spef $::env(SPEF)
report_parasitic_annotation
set core_period [get_property [get_clocks clk] period]
puts "clk period [format %.0f $core_period] ps from $sdc_file"
report_worst_slack -max
report_tns
set title "[file tail $::env(NETLIST)] at [format %.0f $core_period] ps, SS, func"
report_timing_classes $::env(OUT) $title
report_timing_classes [file rootname $::env(OUT)]_margin.txt $title {} 25.0
report_gate_enables ss
report_checks -path_delay max -from [get_ports m_axis_tready] -format full_clock -digits 1
