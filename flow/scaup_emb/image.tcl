set build $::env(TOP_BUILD)
read_db $build/place.odb

# Placement density over slices, channels and island, without the supply grid
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {"Heat Maps/Placement Density" true} \
  $build/place.png
