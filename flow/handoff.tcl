source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
set_thread_count [env_or THREADS 4]
set handoff_dir [env_or HANDOFF_DIR build/handoff]
file mkdir $handoff_dir

# DESIGN
load_corners 11_final

# ABSTRACT
# Every layer that the block draws on is blocked over the whole die, so the
# top routes nothing across the block and joins its supply at the M9 pins.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# NETLISTS
write_verilog $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v

# PARASITICS
# The platform's extraction rules hold a single model, so the maximum and the
# minimum RC files are the same extraction.
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/$design.max.spef
file copy -force $handoff_dir/$design.max.spef $handoff_dir/$design.min.spef
read_spef $handoff_dir/$design.max.spef

# CLOCK ARRIVALS
# The mean early and late arrival of each clock at its registers, at SS
# and FF in both modes, for the port budgets of the stand-alone constraints.
# Clock gates and the register files are no sinks of the tree and are left out.
proc register_arrivals {clock scene} {
  set head "($clock ^) r "
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { continue }
    if {[string match ICG* [get_property $cell ref_name]]} { continue }
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f min max] == 2} {
      lappend early $min
      lappend late $max
    }
  }
  if {[llength $early] == 0} {
    puts "Error: $clock reaches no register at $scene"
    exit 1
  }
  return [list [mean $early] [mean $late] [llength $early]]
}

set stream [open $handoff_dir/clock_arrivals.txt w]
foreach {mode prefix} {func "" shift shift_} {
  foreach corner {ss ff} {
    foreach clock {clk cfg_clk} {
      lassign [register_arrivals $clock $prefix$corner] early late count
      set line [format "%s %s %s %.1f %.1f %d" $mode $corner $clock $early $late $count]
      puts "arrival $line"
      puts $stream $line
    }
  }
}
close $stream
report_worst_slack -max
report_worst_slack -min
