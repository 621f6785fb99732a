set build $::env(EMB_BUILD)
read_db $build/place.odb
save_image -width 1600 $build/place.png
