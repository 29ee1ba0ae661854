# LOADS OF THE CLOCK CELLS
# Prints each named cell, its master and the capacitance on its output net.
foreach name {LIBERTY_FILES NETLIST SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir cell loads: FAIL $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design lionfish_cac
read_spef $::env(SPEF)

set stream [open $::env(OUT) w]
set count 0
foreach pattern {sram_clock_* u_line_buffer.u_sram_gate.u_icg u_root_gate.u_icg clkbuf_0_*} {
  foreach inst [get_cells $pattern] {
    set pin [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_net -digits 3 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)} $text - load]} {
      puts "ir cell loads: FAIL no capacitance for [get_full_name $net]"
      exit 1
    }
    puts $stream "[get_full_name $inst] [get_property $inst ref_name] $load"
    incr count
  }
}
close $stream
puts "ir cell loads: $count cells"
