# SPINE
# The spine between the lane rows carries the splitter at its west end, beside
# the s_axis pins, the crossbar at its centre, the stitcher at its east end,
# beside the m_axis pins, and the AHB block at the centre under the channel
# that brings the AHB pins down. The splitter, the stitcher and the AHB block
# each get a region, found by their instance names; the crossbar, the handoff
# chain, the reset tree and every buffer take the rest of the spine around
# the centre. The placer closes a region that holds cells to all other cells,
# so each region is sized for its block alone, at about a quarter of its rows.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Spine band: from the top of the lower row to the bottom of the upper row.
set low 0
set high [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzc_lane"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set low [expr {max($low, [$box yMax])}]
    } else {
        set high [expr {min($high, [$box yMin])}]
    }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set low [expr {$low + $halo}]
set high [expr {$high - $halo}]
set west [$core xMin]
set east [$core xMax]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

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

# splitter: west end, 60 um
spine_region splitter [list $west $low [expr {$west + [um 60]}] $high] [cells_of u_splitter]

# stitcher: east end, 150 um. Its descriptor and read paths collect the four
# west lanes in group registers that the RTL puts at the west end, ahead of a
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
spine_region stitcher [list [expr {$east - [um 150]}] $low $east $high] $stitcher

# AHB block: 80 um wide and 24 um high on the north side of the centre
spine_region ahb [list [expr {$centre - [um 40]}] [expr {$high - [um 24]}] [expr {$centre + [um 40]}] $high] \
    [cells_of {u_ahb_regs u_config_cdc u_counter_cdc u_counters}]
