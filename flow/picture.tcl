foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The cells are too small to draw at this scale, so their density is shown instead, without the supply grid.
save_image -width 420 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] $::env(PICTURE)
