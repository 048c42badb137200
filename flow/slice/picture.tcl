read_db build/wpf_slice/place.odb

# The supply straps would hide the cells.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  build/wpf_slice/place.png
