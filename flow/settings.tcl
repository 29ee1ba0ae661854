# DESIGN
set design lionfish_cac
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir [env_or FLOW_DIR build/flow]
set netlist_file [env_or NETLIST build/synth/lionfish_cac.v]
set sdc_file [env_or SDC constraints/lionfish_cac_func.sdc]
set limits_file [env_or LIMITS signoff/lionfish_cac.limits.toml]
set macro_lef [env_or MACRO_LEF $platform_dir/lef/fakeregfile_128x64.lef]
set macro_lib [env_or MACRO_LIB $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
file mkdir $flow_dir

set_thread_count 8

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2201*.lib* \
                            $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2111*.lib*]
  }
}
set site_name asap7sc7p5t
# Cells that repair and recovery never pick. The sub-x1 sizes that synthesis
# maps to stay in use, so that recovery can size down to them.
set dont_use_cells {
  *xp33_ASAP7*
  HB*_ASAP7*
  DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDFL*
  ICG*DC*
}
# xp33: the narrowest cells leave too little room for pin access.
# HB: delay cells, freed only by hold repair and the delayed clock leaves, so
#   that setup repair never sizes into them.
# DFFHQx4 to SDFL: registers outside the scan plan (no scan twin, set and
#   reset, latches, falling edge); every register is an SDFH.
# ICG DC: clock gate variants that the clock-gate proof and the scan flush's
#   gate model were not run with.
set min_signal_layer M2
set min_clock_layer M4
set max_signal_layer M7
set routing_adjustment 0.25
# Inputs that the SDC bounds by set_max_delay instead of a clocked budget
set bounded_inputs {rst_n cfg_rst_n scan_in*}

# FLOORPLAN
set utilization 0.48
set plan_script plan_landscape.tcl
# Placed area (cells, taps, repair and scan-enable buffers) over the netlist's
# area with scan flops, as measured at the trial placement
set placement_growth 1.10
set utilization_range {0.455 0.505}
set aspect_ratio 1.4
# Core width and height in um, frozen with the RTL
set frozen_core {167.292 118.260}
set core_margin 2.16
set input_strip_width 12.0
set sram_column_channel 12.0
set sram_column_channel_min 6.0
set sram_row_channel 1.6
# MY, or R180, which also turns the pins east
set sram_orientations {MY R180}
# Array ends where a macro's outward pins get a channel of their own
set sram_end_channels {}
set macro_halo 2.0
set region_gap 2.16
set region_density {north 0.75 ring 0.75 interp_r 0.70 interp_b 0.70 east 0.70 input 0.60}
set window_units {window_r window_b}
set window_density 0.40
set window_min_area 6000.0

# Units by instance name, first match wins. The active settings sit in the
# ring module but belong to the north band, and the write-data register of
# the line buffer belongs to the input strip.
set unit_patterns {
  window_r {u_window_rf?g_slot?*?word_r* {u_window_rf?g_port\[[0-3]\]?*} {u_window_rf?g_port\[[89]\]?*}
            {u_window_rf?g_port\[1[01]\]?*} u_window_rf?u_gate_r?* u_window_rf?g_slot?*?u_gate?*}
  window_b {u_window_rf?g_slot?*?word_b* {u_window_rf?g_port\[[4-7]\]?*} {u_window_rf?g_port\[1[2-5]\]?*}
            u_window_rf?u_gate_b?*}
  north    {u_coord_gen?* u_cfg_ring?active* u_cfg_ring?u_active_gate?*}
  ring     {u_cfg_ring?*}
  interp_r {{u_bilinear?g_interp\[[02]\]?*}}
  interp_b {{u_bilinear?g_interp\[[13]\]?*}}
  east     {u_fringe?* u_axis_out?*}
  input    {u_axis_in?* u_line_buffer?s2_data*}
}

# Regions against each other
set region_arrangement {
  window_r north_of window_b
  interp_r east_of  window_r
  interp_b east_of  window_b
  interp_r north_of interp_b
  north    north_of window_r
  ring     south_of window_b
  east     east_of  interp_r
  east     east_of  north
  input    west_of  window_r
}

# Pin edges and layers
set pin_plan {
  west  M4 {s_axis_*}
  east  M4 {m_axis_*}
  north M5 {cfg_*}
  south M5 {clk rst_n scan_*}
}
# Farthest that an input's first cell may stand from its pin, in um: the core
# margin and the end tap (2.18 um from an M4 pin) with room for a buffer or
# two in the rows beside the pin, where the west edge's pins crowd
set port_buffer_reach 3.0

# POWER
set rail_width 0.018
set m8_strap_width 0.36
set m8_strap_rows 40
set m9_strap_width 1.6
set m9_strap_pitch 20.0
set m9_pair_gap 1.04
set m9_macro_clearance [env_or M9_MACRO_CLEARANCE 0.5] ;# nearer the halo, a pair loses its VDD stacks

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_rule 30.0

# SCAN
set scan_chains_clk 7
set scan_chains_cfg 1
set async_inputs {rst_n cfg_rst_n}
set scan_band 5.4
set scan_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_least 4
set scan_enable_bin 12.0

# SPARES
# Clusters for metal-only fixes, with their own tie cells
set spare_cluster {INVx2 INVx2 BUFx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 SDFHx1 SDFHx1}
set spare_suffix _ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_share 0.0175
set spare_cell_growth 1.24 ;# netlist to final cells in release 1.0
set spare_pin_keepout 4.0
set spare_cluster_span 4.5

# PLACEMENT
set place_density 0.62
set ocv_derate 0.05
set macro_derate 0.10

# OUTLINES
# OUTLINE=portrait selects the portrait derivative, whose settings replace
# these where they differ (flow/settings_portrait.tcl).
set outline [env_or OUTLINE ""]
if {$outline ne ""} {
  source [file join [file dirname [info script]] settings_$outline.tcl]
}
