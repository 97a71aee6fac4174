source [file join [file dirname [info script]] config.tcl]
read_lefs
read_def $layout_dir/3_place.def

# cells are drawn once a row is a pixel high, so the width stays above 800 pixels
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $layout_dir/place.png
