source [file join [file dirname [info script]] config.tcl]
read_lefs
read_def $layout_dir/5_route.def

# the supply grid covers the signal wires, so it is left out
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $layout_dir/route.png
