# DESIGN
set design cac_trial_top
set block_cell lionfish_cac
set pipes {p0 p1 p2}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set trial_dir [env_or TRIAL_DIR build/trial]
set handoff_dir [env_or HANDOFF_DIR build/handoff]
set block_lef [env_or BLOCK_LEF $handoff_dir/$block_cell.lef]
set netlist_file $trial_dir/0_netlist.v
set plan_file $trial_dir/0_plan.tcl
file mkdir $trial_dir

set_thread_count [env_or THREADS 4]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set site_name asap7sc7p5t
set rcx_rules $platform_dir/rcx_patterns.rules

# FLOORPLAN
# Sizes in um, each the smallest that routed (run record "Trial top"). The
# block's pins stay on the top's M4 and M5 tracks and its edges on rows only
# if every instance origin is a multiple of 2.16 um in y and 0.432 um in x,
# so a channel is 0.54 um plus a multiple of 2.16 um.
# The west edge stays abutted to the block upstream, whose budget counts on
# that. The west strip is therefore only as wide as a row that holds an
# input buffer between two end caps beside the site kept clear of the block
# (0.54 um), rounded up to the 0.432 um grid.
set west_strip [env_or TRIAL_WEST_STRIP 0.864]
set channel [env_or TRIAL_CHANNEL 2.70]
set corridor [env_or TRIAL_CORRIDOR 1.89]
set north_strip [env_or TRIAL_NORTH_STRIP 1.62]
set south_strip [env_or TRIAL_SOUTH_STRIP 2.16]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# POWER
set rail_width 0.018
set m3_strap_width 0.09
set m3_strap_gap 0.288
set m5_strap_width 0.12
set m5_strap_gap 0.336
set corridor_strap_pitch 5.4
set stack_clearance 1.1 ;# of the M5 pairs from the blocks' east edge
set pad_strap_width 4.0
set pad_strap_gap 4.0

# CELLS
set input_buffer BUFx2_ASAP7_75t_L   ;# as in the block's model checks
# BUFx4 loads a block output as BUFx2 does (0.53 against 0.52 fF) and drives
# the top's net twice as hard.
set output_buffer BUFx4_ASAP7_75t_L
set pin_buffer_reach 3.0 ;# farthest from its pin, in um
set repeater BUFx4_ASAP7_75t_L
set repeater_span 70.0

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set routing_adjustment 0.25

# OUTLINES
# OUTLINE=portrait selects the portrait block's plan, whose settings replace
# these where they differ (trial/settings_portrait.tcl).
set outline [env_or OUTLINE ""]
if {$outline ne ""} {
  source [file join [file dirname [info script]] settings_$outline.tcl]
}
