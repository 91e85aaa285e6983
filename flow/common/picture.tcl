source [file join [file dirname [info script]] platform.tcl]

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set extra_lefs [setting_from_env PICTURE_LEFS {}]
set width [setting_from_env PICTURE_WIDTH 600]

read_physical_libraries $extra_lefs
read_def $def_file

# Cells, macros, pins and signal and clock wires are drawn, without rows,
# taps, fill or the supply nets, whose mesh would cover the rest.
save_image -width $width \
  -display_option {Rows/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $image_file
