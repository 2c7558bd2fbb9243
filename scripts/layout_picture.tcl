foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

# PLACEMENT
# Supply nets are hidden so that macros, cells and pins stay readable.
save_image -resolution 0.12 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $out.png

# POWER GRID
save_image -resolution 0.12 \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Layers/* true} \
  -display_option {Instances/StdCells/* false} \
  $out\_grid.png
