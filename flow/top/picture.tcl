foreach lef $::env(TOP_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# lanes, cells and pins, without the supply grid
save_image -width 1000 \
    -display_option {{Misc/Detailed view} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    $::env(TOP_PICTURE_PNG)
