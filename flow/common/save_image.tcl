# Layout picture from a DEF: openroad -exit save_image.tcl, with IMAGE_LEFS, IMAGE_DEF and IMAGE_PNG set
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, SRAMs and pins, without the supply straps over them
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
