set build $::env(TOP_BUILD)
read_db $build/final.odb

# Routed top without the supply grid and fill
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/final.png
