# TAPS AND REPEATERS FOR THE NEW CELLS
# A cone input taken from an existing gate is often wanted far from it: the
# lane number and the cycle count start in the stitcher, 400 um east of the
# counters. Where the start database already carries that signal across
# through buffers, the new cell takes the nearest buffer of that tree instead
# of the gate. Where it does not, the new loads get a chain of repeaters from
# the gate: the first beside the gate, so that the gate drives no long wire,
# then one every 80 um along the straight line. They are placed legally with
# all other cells locked.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set repeater_spacing [expr {80 * $units}]
set repeater_start [expr {3 * $units}]
set repeater_reach [expr {60 * $units}]
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_R]
set ::eco_repeaters {}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc eco_iterm_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_is_buffer {inst} {
    regexp {^BUFx} [[$inst getMaster] getName]
}

# The nets that carry one value: up through buffers to the first other
# driver, then down through every buffer.
proc eco_buffer_tree {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set tree {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend tree $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [eco_is_buffer $inst] && [lsearch -exact $::eco_new_insts $inst] < 0} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $tree
}

proc eco_distance_to {iterm place} {
    lassign [eco_iterm_place $iterm] x y
    expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}
}

# TAPS
set tapped 0
foreach inst $::eco_new_insts {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL" || [lsearch -exact $::eco_new_insts [$driver getInst]] >= 0} continue
        set place [eco_iterm_place $iterm]
        set best $net
        set best_distance [eco_distance_to $driver $place]
        foreach candidate [eco_buffer_tree $net] {
            set candidate_driver [eco_driver $candidate]
            if {$candidate_driver eq "NULL"} continue
            set distance [eco_distance_to $candidate_driver $place]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            eco_touch $net
            eco_touch $best
            incr tapped
        }
    }
}
puts "eco repeaters: $tapped cell inputs moved to a nearer buffer of their signal"

# REPEATERS
# The new loads of each existing net, and how far their mean place lies from
# its driver.
set loads [dict create]
foreach inst $::eco_new_insts {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL" || [lsearch -exact $::eco_new_insts [$driver getInst]] >= 0} continue
        dict lappend loads $net $iterm
    }
}

set count 0
dict for {net far} $loads {
    set driver [eco_driver $net]
    lassign [eco_iterm_place $driver] x0 y0
    set xs [lmap iterm $far { lindex [eco_iterm_place $iterm] 0 }]
    set ys [lmap iterm $far { lindex [eco_iterm_place $iterm] 1 }]
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $repeater_reach} continue

    set stages [expr {int(ceil(($length - $repeater_start) / double($repeater_spacing)))}]
    foreach iterm $far { $iterm disconnect }
    set feed $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set name "eco_repeater_[incr count]"
        set buffer [odb::dbInst_create $block $repeater_master $name]
        set output [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        set fraction [expr {($repeater_start + ($stage - 1) * ($length - $repeater_start) / double($stages)) / $length}]
        $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        $buffer setPlacementStatus PLACED
        lappend ::eco_new_insts $buffer
        lappend ::eco_repeaters $buffer
        eco_touch $feed
        set feed $output
    }
    foreach iterm $far { $iterm connect $feed }
    eco_touch $net
    eco_touch $feed
    puts [format "eco repeaters: %s to %d new loads, %.0f um, %d repeaters" [$net getName] [llength $far] \
        [expr {$length / $units}] $stages]
}

# Legalization of the repeaters alone
if {[llength $::eco_repeaters]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_repeaters $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
puts "eco repeaters: [llength $::eco_repeaters] repeaters added"
