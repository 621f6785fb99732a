set build $::env(EMB_BUILD)
read_db $build/final.odb
save_image -width 1600 $build/final.png
