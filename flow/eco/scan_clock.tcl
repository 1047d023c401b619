# CLOCK AND SCAN OF THE NEW FLOPS
# Each new flop takes the clock leaf, scan enable net and chain place of the
# nearest scan flop of its own clock: it is stitched in just ahead of the
# scan input that follows that flop, so that chains, ports and the chain
# count stay as they are.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The port at the root of a clock net, through the tree's buffers and
# inverters.
proc eco_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} { return "" }
        set net $input
    }
    return ""
}

# The scan input that a flop's output reaches over buffers and inverters.
proc eco_next_scan_input {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

proc eco_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    expr {hypot([$box_a xMin] - [$box_b xMin], [$box_a yMin] - [$box_b yMin])}
}

set new_flops [lmap entry $::eco_added_flops { lindex $entry 0 }]
set candidates {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    lappend candidates $inst
}

foreach entry $::eco_added_flops {
    lassign $entry flop reference
    if {![regexp {^P:(.*)$} $reference -> clock_port]} {
        error "eco scan: [$flop getName] is clocked by $reference, not by a port"
    }
    set best NULL
    set best_distance 0
    foreach candidate $candidates {
        set distance [eco_distance $flop $candidate]
        if {$best ne "NULL" && $distance >= $best_distance} continue
        if {[eco_clock_root [[$candidate findITerm CLK] getNet]] ne $clock_port} continue
        if {[eco_next_scan_input $candidate] eq "NULL"} continue
        set best $candidate
        set best_distance $distance
    }
    if {$best eq "NULL"} { error "eco scan: no scan flop of $clock_port near [$flop getName]" }

    # Clock leaf and scan enable of the neighbour
    set leaf [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    eco_touch $leaf
    eco_touch [[$best findITerm SE] getNet]

    # Chain place
    set next [eco_next_scan_input $best]
    set chain_net [$next getNet]
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $chain_net
    eco_touch $chain_net

    set sinks 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    puts [format "eco scan: %-44s after %-44s (%.1f um), ahead of %s; clock leaf %s, %d sinks" \
        [$flop getName] [$best getName] [expr {$best_distance / $units}] [[$next getInst] getName] \
        [$leaf getName] $sinks]
}
