# Picture of a placed partition, without its supply grid and taps

read_lef $::env(IMAGE_TECH_LEF)
read_lef $::env(IMAGE_CELL_LEF)
read_def $::env(IMAGE_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(IMAGE_PNG)
