foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# cells and pins, without the supply grid
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 240}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNG)
