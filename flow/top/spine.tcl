# SPINE
# The spine between the lane rows carries the crossbar at its centre and the
# stitcher at its east end, beside the m_axis pins. With an odd lane count the
# splitter and the AHB block stand in the lower row's free place, just under
# the spine: the splitter at the west edge beside the s_axis pins, the AHB
# block below the channel that brings the AHB pins down (pins.tcl). The
# spine's centre is then left to the crossbar and its wires alone. With an
# even count the splitter takes the spine's west end and the AHB block the
# north side of the centre.
#
# The splitter, the stitcher and the AHB block each get a region, found by
# their instance names; the crossbar, the handoff chain, the reset tree and
# every buffer take the rest. The placer closes a region that holds cells to
# all other cells, buffers added later included, so each region is sized for
# its block alone, at about a quarter of its rows, and none reaches a lane's
# pin edge: 12 um strips along both edges stay open for the buffers and wires
# that pass the stitcher to the eastern lanes.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Spine band: from the top of the lower row to the bottom of the upper row.
# The lower row's west end is free when it holds fewer lanes.
set low 0
set high [$die yMax]
set upper_west [$die xMax]
set lower_west [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzc_lane"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set low [expr {max($low, [$box yMax])}]
        set lower_west [expr {min($lower_west, [$box xMin])}]
    } else {
        set high [expr {min($high, [$box yMin])}]
        set upper_west [expr {min($upper_west, [$box xMin])}]
    }
}
set free_place [expr {$lower_west > $upper_west}]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set low [expr {$low + $halo}]
set high [expr {$high - $halo}]
set west [$core xMin]
set east [$core xMax]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
set strip [um 12]

# Cells of the design whose names begin with one of the instance names.
proc cells_of {instances} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach instance $instances {
            if {[string match $instance.* $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc spine_region {name box insts} {
    if {![llength $insts]} {
        error "spine region $name: no cell found"
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "spine region $name: [llength $insts] cells in [lmap value $box {expr {$value / 1000.0}}]"
}

# splitter: 60 um at the west end, in the free place up to the spine if
# there is one, beside the s_axis pins (pins.tcl)
if {$free_place} {
    set splitter_box [list $west [expr {$low - $halo - [um 64]}] [expr {$west + [um 60]}] [expr {$low - $halo}]]
} else {
    set splitter_box [list $west $low [expr {$west + [um 60]}] $high]
}
spine_region splitter $splitter_box [cells_of u_splitter]

# stitcher: east end, 150 um. Its descriptor and read paths collect the
# western lanes in group registers that the RTL puts at the west end, ahead of a
# bus across the spine centre: those registers and the multiplexers in front
# of them stay out.
set west_group {}
foreach inst [$block getInsts] {
    if {[string match u_stitcher.*.group_west* [$inst getName]]} {
        lappend west_group [sta::db_to_sta_pin [$inst findITerm D]]
    }
}
if {![llength $west_group]} {
    error "spine region stitcher: no west group register (u_stitcher.*.group_west)"
}
set west_group_cells {}
foreach cell [get_fanin -to $west_group -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential]} { dict set west_group_cells $inst 1 }
}
set stitcher {}
foreach inst [cells_of u_stitcher] {
    if {[string match u_stitcher.*.group_west* [$inst getName]]} continue
    if {[dict exists $west_group_cells $inst]} continue
    lappend stitcher $inst
}
puts "spine region stitcher: [llength $west_group] west group registers and [dict size $west_group_cells] gates in front of them left out"
spine_region stitcher [list [expr {$east - [um 150]}] [expr {$low + $strip}] $east [expr {$high - $strip}]] $stitcher

# AHB block with the counters and both crossings: 80 um wide, in the free
# place's north-east corner if there is one, else 24 um high on the north
# side of the centre, clear of the upper lanes' pin strip
if {$free_place} {
    set ahb_box [list [expr {$lower_west - [um 90]}] [expr {$low - $halo - [um 40]}] \
        [expr {$lower_west - [um 10]}] [expr {$low - $halo}]]
} else {
    set ahb_box [list [expr {$centre - [um 40]}] [expr {$high - $strip - [um 24]}] \
        [expr {$centre + [um 40]}] [expr {$high - $strip}]]
}
spine_region ahb $ahb_box [cells_of {u_ahb_regs u_config_cdc u_counter_cdc u_counters}]
