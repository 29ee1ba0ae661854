source [file join [file dirname [info script]] settings.tcl]

# PICTURE
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $block_lef
read_def [env_or DEF $trial_dir/cac_trial_top.def]
set image_file [env_or IMAGE $trial_dir/trial_top.png]
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
puts "wrote $image_file"
