source [file join [file dirname [info script]] settings.tcl]

# PICTURE
set def_file [env_or DEF $flow_dir/7_place.def]
set image_file [env_or IMAGE $flow_dir/place.png]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
puts "wrote $image_file"
