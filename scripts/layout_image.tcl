# Picture of the routed block for the README, without the supply mesh above M7 and without fill cells

read_db $::env(IMAGE_ODB)
save_image -width 1200 -display_option { Layers/M8 false } -display_option { Layers/M9 false } \
  -display_option { Layers/V7 false } -display_option { Layers/V8 false } \
  -display_option { Instances/Physical/* false } $::env(IMAGE_FILE)
