# FLOORPLAN
# The default's die transposed is not a whole number of rows, so the core
# height is rounded down to whole rows: die 122.580 x 171.450 um (2,270
# sites by 635 rows), 21,016 um2 against the specification's 21,037.
set aspect_ratio 0.7142857142857143
set frozen_core {118.260 167.130}
set plan_script plan_portrait.tcl
# SRAM_ARRAY=row places the nine register files in one row, in pairs facing
# shared pin channels; SRAM_ARRAY=rows places two rows, five over four.
set sram_array [env_or SRAM_ARRAY row]
set sram_orientations {R0 MY}
# The single at the array's west end faces a channel of its own.
set sram_end_channels {west}
set input_strip_height 12.0
set sram_pair_channel_min 6.0
set sram_back_gap 0.108
set sram_row_channel 1.6
# Regions against each other. The relations hold for both arrays: with two
# rows the north and ring regions stand over the window's halves, not beside
# them.
set region_arrangement {
  input    north_of window_r
  input    north_of window_b
  window_r west_of  window_b
  interp_r south_of window_r
  interp_b south_of window_b
  interp_r west_of  interp_b
  east     south_of interp_r
  east     south_of interp_b
  north    west_of  window_b
  ring     east_of  window_r
}

# Pin edges and layers
set pin_plan {
  north M5 {s_axis_*}
  south M5 {m_axis_*}
  west  M4 {cfg_*}
  east  M4 {clk rst_n scan_*}
}
# Pins on the west and east edges stay below the array.
set pins_below_macros {west east}

# PLACEMENT
set root_gate_central 1

# SCAN
# The chains start and end near the scan pins on the east edge.
set scan_pin_edge east
