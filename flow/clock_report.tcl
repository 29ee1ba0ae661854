source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]

# DESIGN
# Any stage's database: STAGE names one in the flow folder, DB any file.
set database [env_or DB $flow_dir/[env_or STAGE 8_cts].odb]
set clock_report_verbose [env_or VERBOSE 0]
read_corner_libraries {ss ff}
read_db $database
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
update_parasitics
puts "clock report of $database"
puts [format "clk period %.0f ps from %s" [get_property [get_clocks clk] period] $sdc_file]

# ARRIVALS
set limit 30.0
set worst [report_clock_arrivals {ss ff} $limit]
puts [format "worst port register %.1f ps from the mean (limit %.0f ps)" $worst $limit]
if {$worst > $limit} {
  puts "Error: a port register lies more than $limit ps from the mean arrival"
  exit 1
}
