set odb build/wpf_slice/place.odb
set png build/wpf_slice/place.png
if {[info exists ::env(PICTURE_ODB)]} {
  set odb $::env(PICTURE_ODB)
  set png $::env(PICTURE_PNG)
}
read_db $odb

# The supply straps would hide the cells.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $png
