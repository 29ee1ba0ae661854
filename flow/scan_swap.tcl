source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
load_stage 3_tapcell
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  puts "Error: the netlist has no scan_en port"
  exit 1
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# Both flops have only QN, so the twin of the same drive takes the place of
# each one under its own name, with D, CLK, QN and its region group kept.
set swapped {}
set kept {}
set swap_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d+)(_.*)$} $name -> drive suffix]} {
    set twin [$db findMaster SDFHx$drive$suffix]
    if {$twin eq "NULL"} {
      puts "Error: $name has no scan twin"
      exit 1
    }
    lappend swap_list [list $inst $twin]
  } elseif {![$master isBlock] && [$master findMTerm GCLK] eq "NULL" && ([$master isSequential] || [regexp {^(DFF|DHL|DLL|SDF)} $name])} {
    dict incr kept $name
  }
}
foreach item $swap_list {
  lassign $item inst twin
  set inst_name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict incr swapped "$old_master -> [$twin getName]"
}
global_connect

# REPORT
set total 0
foreach {pair count} $swapped {
  puts [format "swapped %5d  %s" $count $pair]
  incr total $count
}
foreach {name count} $kept {
  puts [format "not swapped %5d  %s" $count $name]
}
puts "scan flops: $total"
if {$total == 0} {
  puts "Error: no flop was swapped"
  exit 1
}
save_stage 4_scan_swap
