# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Leave the supply nets out so that cells, macros and pins show, unless SUPPLY asks for them
# AREA gives a window in microns (x0 y0 x1 y1) instead of the whole die.
set options [list -resolution $::env(RESOLUTION)]
if {!([info exists ::env(SUPPLY)] && $::env(SUPPLY))} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image {*}$options $::env(IMAGE)
