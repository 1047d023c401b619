foreach lef $::env(TOP_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# GLOBAL ROUTE
# The route is made again here with the flow's resources, since the
# database keeps the guides and not the usage of each gcell.
source $::env(TOP_FLOW)/fastroute.tcl
global_route -allow_congestion

# routing congestion over the die
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 1200 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(TOP_PICTURE_PNG)
