# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Leave the supply nets out so that cells, macros and pins show
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
