source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
set stage_start [clock milliseconds]
file delete $trial_dir/runtime.txt
source $plan_file

# DESIGN
read_physical
read_timing
read_verilog $netlist_file
link_design $design
set block [ord::get_db_block]

# OUTLINE
# The rows run from the west edge to the east edge. The core stops one row
# short of the north and south edges, so no rail lies on the die's outline.
lassign $die die_width die_height
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set size_text [lmap name $plan_sizes {format "%s %.3f" [string map {_ " "} $name] [set $name]}]
puts [format "die %.3f x %.3f um, %s" $die_width $die_height [join $size_text ", "]]

# INSTANCES
foreach {pipe origin} $origins {
  place_macro -macro_name $pipe -location $origin -orientation R0 -exact
  [$block findInst $pipe] setPlacementStatus FIRM
  puts [format "  %s at %.3f %.3f R0" $pipe {*}$origin]
}
# The abstract blocks M1 up to the outline, so a rail on a block's edge
# would short to it: the rows keep a site clear of each block, and the row
# that touches its north or south edge is cut.
set row_halo_x 0.054
set row_halo_y [expr {$row_height / 2.0}]
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# PINS
foreach {name layer x y} $ports {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

save_stage 1_floorplan
