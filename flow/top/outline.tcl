lassign $argv lane_lef netlist

set margin $env(TOP_EDGE_MARGIN_UM)
set channel $env(TOP_LANE_CHANNEL_UM)
set spine $env(TOP_SPINE_HEIGHT_UM)
set core_inset $env(TOP_CORE_INSET_UM)

# LANE OUTLINE
set file [open $lane_lef]
set text [read $file]
close $file
if {![regexp {MACRO lzc_lane.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> lane_width lane_height]} {
    error "no outline of lzc_lane in $lane_lef"
}

# LANE COUNT
# The upper row holds the first half of the lanes, rounded up; with an odd
# count the lower row has a free place at its west end.
set file [open $netlist]
set lanes [regexp -all -line {^\s*lzc_lane\s} [read $file]]
close $file
if {$lanes < 2} {
    error "$netlist holds $lanes lanes; the floorplan needs two or more"
}
set columns [expr {($lanes + 1) / 2}]

# DIE
# Lanes stand in two rows around the spine, with channels between them and a
# margin to the die edge.
set width [expr {2 * $margin + $columns * $lane_width + ($columns - 1) * $channel}]
set height [expr {2 * $margin + 2 * $lane_height + $spine}]

# Widths on the placement site (0.054 um), heights on the row (0.27 um).
proc snap {value step} { format %.3f [expr {ceil($value / $step - 1e-6) * $step}] }
set width [snap $width 0.054]
set height [snap $height 0.27]

# make settings for the flow
puts "DIE_AREA = 0 0 $width $height"
puts "CORE_AREA = $core_inset $core_inset [format %.3f [expr {$width - $core_inset}]] [format %.3f [expr {$height - $core_inset}]]"
