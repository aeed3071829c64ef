# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Hide the supply nets and the taps, so the cells show
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
