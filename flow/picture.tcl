# Layout picture of a placed level: cells and macros, without wires

read_db $::env(LEVEL_DIR)/3_place.odb
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(LEVEL_DIR)/3_place_full.png
