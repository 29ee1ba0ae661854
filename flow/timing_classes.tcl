# SETUP CLASSES
# Failing setup endpoints grouped by the classes that decide the closure
# measures of a faster grade, each with its worst slack, count and total
# negative slack. Each endpoint is taken with its worst path and given the
# first class that it matches:
#   m_axis_tready      paths from the output stream's ready input
#   s_axis_tready      paths into the input stream's ready output or the
#                      register that drives it
#   gate enables       paths into a clock gate's enable
#   other ports        paths from or to any other port
#   SRAM to window     paths from a register file macro
#   rf_read            paths into the window's tap data registers from outside the window
#   FIFO credit        paths from the output FIFO into the sequencer
#   taps to interp     paths from the window into the interpolators
#   coordinate gen     paths from or into the coordinate generator
#   others
# The units come from the floorplan's unit patterns (flow/settings.tcl).
set timing_classes {m_axis_tready s_axis_tready {gate enables} {other ports} {SRAM to window} rf_read
                    {FIFO credit} {taps to interp} {coordinate gen} others}

proc pin_owner {pin} {
  if {[sta::Pin_is_top_level_port $pin]} { return "" }
  return [get_cells -of_objects $pin]
}

proc timing_class {start end} {
  set start_cell [pin_owner $start]
  set end_cell [pin_owner $end]
  if {$start_cell eq "" && [get_full_name $start] eq "m_axis_tready"} { return m_axis_tready }
  if {($end_cell eq "" && [get_full_name $end] eq "s_axis_tready") ||
      ($end_cell ne "" && [string match {u_axis_in?s_axis_tready*} [get_full_name $end_cell]])} {
    return s_axis_tready
  }
  if {$end_cell ne "" && [string match ICG* [get_property $end_cell ref_name]] &&
      [get_property $end name] eq "ENA"} {
    return "gate enables"
  }
  if {$start_cell eq "" || $end_cell eq ""} { return "other ports" }
  if {[get_property $start_cell ref_name] eq "fakeregfile_128x64"} { return "SRAM to window" }
  set start_unit [name_unit [get_full_name $start_cell]]
  set end_unit [name_unit [get_full_name $end_cell]]
  set window {window_r window_b}
  if {$end_unit in $window && $start_unit ni $window} { return rf_read }
  if {[string match u_axis_out?* [get_full_name $start_cell]] &&
      [string match u_sequencer?* [get_full_name $end_cell]]} {
    return "FIFO credit"
  }
  if {$start_unit in $window && $end_unit in {interp_r interp_b}} { return "taps to interp" }
  if {[string match u_coord_gen* [get_full_name $start_cell]] ||
      [string match u_coord_gen* [get_full_name $end_cell]]} {
    return "coordinate gen"
  }
  return others
}

# Writes one line per endpoint under LIMIT ps of slack (0: failing) to FILE
# and prints the table. SCENES limits the search to some scenes (such as the
# slow corner in func).
proc report_timing_classes {file title {scenes {}} {limit 0.0}} {
  set options [list -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  if {$scenes ne ""} { lappend options -scenes $scenes }
  set table {}
  foreach class $::timing_classes { dict set table $class [list 0 "" 0.0] }
  set out [open $file w]
  set seen {}
  foreach path [find_timing_paths {*}$options] {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[dict exists $seen $end_name]} { continue }
    dict set seen $end_name 1
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set class [timing_class $start $end]
    puts $out [format "%-15s %8.1f %s %s" [string map {" " _} $class] $slack [get_full_name $start] $end_name]
    lassign [dict get $table $class] count worst total
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    dict set table $class [list [expr {$count + 1}] $worst [expr {$total + $slack}]]
  }
  close $out
  puts "setup classes: $title, endpoints under [format %.0f $limit] ps"
  puts [format "  %-15s %9s %6s %10s" class worst count [expr {$limit == 0 ? "TNS" : "sum"}]]
  set all 0
  foreach class $::timing_classes {
    lassign [dict get $table $class] count worst total
    incr all $count
    if {$count == 0} {
      puts [format "  %-15s %9s %6d %10s" $class - 0 -]
    } else {
      puts [format "  %-15s %9.1f %6d %10.1f" $class $worst $count $total]
    }
  }
  puts "setup classes: $all endpoints under [format %.0f $limit] ps, listed in $file"
}

# GATE ENABLE BUDGET
# Each clock gate's enable path at SS: its worst slack, the clock arrival at
# the register that launches it and at the gate's own clock pin. A launching
# register may be clocked later by the slack before the path fails, so its
# arrival plus the slack bounds the insertion delay that the tree may give the
# registers; the budget is the least of these over the root and leaf gates.
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  return ""
}

proc report_gate_enables {corner} {
  set launch_pins [all_registers -edge_triggered -clock_pins]
  set budget ""
  set rows {}
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set enable [cell_pin $cell ENA]
    if {$enable eq ""} { continue }
    set paths [find_timing_paths -from $launch_pins -to $enable -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} { continue }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set launch [pin_arrival [cell_pin [get_cells -of_objects $start] CLK] $corner]
    set capture [pin_arrival [cell_pin $cell CLK] $corner]
    if {$launch eq "" || $capture eq ""} { continue }
    set bound [expr {$launch + $slack}]
    lappend rows [list $bound [get_full_name $cell] $slack $launch $capture]
    if {$budget eq "" || $bound < $budget} { set budget $bound }
  }
  puts "gate enables at [string toupper $corner]: [llength $rows] clock gates, the 8 tightest:"
  puts [format "  %-40s %8s %8s %8s %8s" gate slack launch capture bound]
  foreach row [lrange [lsort -real -index 0 $rows] 0 7] {
    lassign $row bound name slack launch capture
    puts [format "  %-40s %8.1f %8.1f %8.1f %8.1f" $name $slack $launch $capture $bound]
  }
  set mean [mean [dict values [clock_arrivals clk $corner]]]
  puts [format "gate enables: registers' mean insertion %.1f ps; launch arrival plus slack is at least %.1f ps" $mean $budget]
  return $budget
}
