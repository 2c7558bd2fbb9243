foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

# About 1,200 pixels across, whatever the die's size
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$die_width / 1200.0}]

# PLACEMENT
# Supply nets are hidden so that macros, cells and pins stay readable.
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $out.png

# POWER GRID
save_image -resolution $resolution \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Layers/* true} \
  -display_option {Instances/StdCells/* false} \
  $out\_grid.png

# CLOCK TREE
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
  $out\_clock.png
