# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean place of the pins that it connects to,
# found over a few rounds since new cells connect to each other, and joins
# the placement region of its block. Every cell of the start database is
# locked while the detailed placer legalizes, so that only new cells move.
set block [ord::get_db_block]
set new_insts $::eco_new_insts

proc eco_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Start places
set places [dict create]
foreach inst $new_insts { dict set places $inst {} }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $places $peer]} {
                    set place [dict get $places $peer]
                    if {![llength $place]} continue
                } else {
                    set place [eco_centre $peer]
                }
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
            foreach bterm [$net getBTerms] {
                set place [eco_centre $bterm]
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs]} {
            dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# Regions
# A new cell joins the group of the cells whose names share its block's
# instance name.
proc eco_group {name} {
    if {![regexp {^([^.]*)\.} $name -> prefix]} { return NULL }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix.* [$inst getName]] && [$inst getGroup] ne "NULL"} {
            return [$inst getGroup]
        }
    }
    return NULL
}

foreach inst $new_insts {
    set place [dict get $places $inst]
    if {![llength $place]} { error "eco place: [$inst getName] connects to nothing placed" }
    set group [eco_group [$inst getName]]
    if {$group ne "NULL"} {
        $group addInst $inst
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set place [list [expr {min(max([lindex $place 0], [$box xMin]), [$box xMax])}] \
                        [expr {min(max([lindex $place 1], [$box yMin]), [$box yMax])}]]
    }
    dict set places $inst $place
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# Legalization
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set units [$block getDbUnitsPerMicron]
foreach inst $new_insts {
    lassign [dict get $places $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    puts [format "eco place: %-48s %-22s at (%.2f, %.2f), %.2f um from its start" [$inst getName] \
        [[$inst getMaster] getName] [expr {$placed_x / double($units)}] [expr {$placed_y / double($units)}] \
        [expr {hypot($placed_x - $x, $placed_y - $y) / $units}]]
}
